# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the strap pattern from the die origin
# VSS runs half a pitch after VDD, and each net is laid alone so that its last strap stays when its partner would not fit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width $::env(PDN_STRAP_WIDTH)
set strap_pitch $::env(PDN_STRAP_PITCH)
set power_offset [expr {$::env(PDN_STRAP_START) - $core_left}]
set ground_offset [expr {$power_offset + $strap_pitch / 2.0}]

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER) -width $strap_width -pitch $strap_pitch -offset $power_offset -nets VDD
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER) -width $strap_width -pitch $strap_pitch -offset $ground_offset -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $::env(PDN_STRAP_LAYER)]

# Join the SRAM supply pins to the straps
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo $::env(PDN_MACRO_HALO) -default
add_pdn_connect -grid sram -layers [list $::env(PDN_MACRO_LAYER) $::env(PDN_STRAP_LAYER)]

# Bridge the outer SRAM column
# No row lies under the straps over the SRAM column on the core's west edge, so those straps and its two
# SRAMs would be a piece of the grid of their own. An M4 bar for each net in the gap between the two SRAMs
# joins its straps over the column to its first strap over the rows east of it.
set core [$block getCoreArea]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
    lappend column [list [[$inst getBBox] yMin] [$inst getBBox]]
  }
}
if {[llength $column] != 2} {
  error "Power grid: expected two SRAMs on the core's west edge, found [llength $column]"
}
set column [lsort -integer -index 0 $column]
set lower [lindex $column 0 1]
set upper [lindex $column 1 1]

# Lay the bars along the middles of the two rows nearest the middle of the gap
# The generator treats the bars as obstructions, so they stay between the rails, clear of the via stacks that it drops on every rail.
set middle [expr {([$lower yMax] + [$upper yMin]) / 2.0}]
set rows_left [$core xMax]
set centers {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [$lower yMax] && [$box yMax] < [$upper yMin]} {
    set rows_left [expr {min($rows_left, [$box xMin])}]
    lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set nearest {}
foreach center [lsort -unique -integer $centers] {
  lappend nearest [list [expr {abs($center - $middle)}] $center]
}
set centers [lsort -integer [lmap entry [lrange [lsort -real -index 0 $nearest] 0 1] {lindex $entry 1}]]
if {[llength $centers] != 2} {
  error "Power grid: fewer than two rows in the gap of the west SRAM column"
}

# Draw each bar and its vias to the straps
# A bar has the layer's minimum width and lies on its nearest track, since wider M4 must keep 72 nm from the rails' vias
# and the layer admits only the widths of its table.
set tech [ord::get_db_tech]
set bar_layer [$tech findLayer M4]
set bar_half [expr {[$bar_layer getWidth] / 2}]
set tracks [[$block findTrackGrid $bar_layer] getGridY]
set centers [lmap center $centers {
  lindex [lsort -integer -index 0 [lmap track $tracks {list [expr {abs($track - $center)}] $track}]] 0 1
}]
set strap_half [expr {round($strap_width * $dbu / 2.0)}]
set strap_step [expr {round($strap_pitch * $dbu)}]
set strap_via [$tech findVia VIA45]
if {$strap_via eq "NULL"} {
  error "Power grid: the technology has no via VIA45"
}
foreach net {VDD VSS} track $centers first [list $::env(PDN_STRAP_START) [expr {$::env(PDN_STRAP_START) + $strap_pitch / 2.0}]] {
  set crossings {}
  for {set x [expr {round($first * $dbu)}]} {$x + $strap_half <= [$lower xMax]} {incr x $strap_step} {
    lappend crossings $x
  }
  while {$x - $strap_half < $rows_left} {
    incr x $strap_step
  }
  lappend crossings $x
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire $bar_layer [expr {[lindex $crossings 0] - $strap_half}] [expr {$track - $bar_half}] \
    [expr {[lindex $crossings end] + $strap_half}] [expr {$track + $bar_half}] STRIPE
  foreach x $crossings {
    odb::dbSBox_create $wire $strap_via $x $track STRIPE
  }
  puts [format "Bridge %s on M4 at y %.3f um from x %.3f to %.3f um" $net [expr {$track / double($dbu)}] \
    [expr {[lindex $crossings 0] / double($dbu)}] [expr {[lindex $crossings end] / double($dbu)}]]
}
