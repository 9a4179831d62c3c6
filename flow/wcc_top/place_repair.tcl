# Top setup repair after placement

# The stock detailed placement stage sources the platform's layer resistance and capacitance, the average of
# M2 to M7, over the top's own estimate (parasitics.tcl). Slew repair in the stage before sized the scan
# input links to the far banks on the top's estimate, about 740 um of wire behind one BUFx24 each, and on
# the platform's estimate this repair then read -692 ps on them (run top-tall-7b). The top's estimate is
# therefore set again here, so that both repairs price wires alike.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Split the long links that slew repair left whole
# Slew repair splits a net only where its driver misses the slew limit, and a BUFx24 meets it on 740 um of
# wire. Every signal net with a cell driver and fewer than TOP_LONG_NET_PINS pins whose pins span more than
# TOP_LONG_NET_LENGTH um gets repeaters at that spacing; the clock, scan enable and scan mode trees, which
# have no cell driver at the port, are left alone.
set block [ord::get_db_block]
set long {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] >= $::env(TOP_LONG_NET_PINS)} {
    continue
  }
  set x0 {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x0 eq {}} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set span [expr {double($x1 - $x0 + $y1 - $y0) / [$block getDbUnitsPerMicron]}]
  if {$span > $::env(TOP_LONG_NET_LENGTH)} {
    lappend long [get_nets [$net getName]]
  }
}
puts "place repair: [llength $long] nets span more than $::env(TOP_LONG_NET_LENGTH) um"
if {[llength $long]} {
  set_dont_touch [get_nets *]
  unset_dont_touch $long
  repair_design -max_wire_length $::env(TOP_LONG_NET_LENGTH) -verbose
  unset_dont_touch [get_nets *]
}

# The stock place stage repairs no setup, and the paths across the inner banks lose their margin to wires.
repair_timing_helper -setup

# legalize the repaired cells
source $::env(TOP_FLOW_DIR)/bank_evacuate.tcl
detailed_placement {*}$::env(TOP_DPL_ARGS)
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns -max
report_tns -max
