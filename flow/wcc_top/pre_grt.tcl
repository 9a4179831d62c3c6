# Before global routing of the top

# Layer reserves
source $::env(SHARED_FLOW_DIR)/grt_layers.tcl

# Close M1 to M5 beside the banks too, on a database whose floorplan closed only M5 over them
source $::env(TOP_FLOW_DIR)/bank_obstructions.tcl

# Mend a database laid out before scan_out_gates.tcl renamed the chain's last net and buffered the scan
# outputs: the Verilog writer joins a net that bears a pin's name to the pin, and sign-off wants a buffer at
# each port that switches. On a newer database both find nothing to do.
source $::env(SHARED_FLOW_DIR)/port_net_names.tcl
source $::env(SHARED_FLOW_DIR)/port_buffers.tcl
set block [ord::get_db_block]
proc top_cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set before [top_cell_masters $block]
buffer_output_ports $block $::env(TOP_PORT_BUFFER)

# Buffer the scan enable and scan mode nets
# The flow's constraints hold both by case analysis, so no repair ever saw them, and scan_en drove 15,965
# pins from its input buffer alone. The global route's antenna check then ran for over 50 minutes on that
# one net without ending (run top-route-6). Freed from case analysis for one slew and capacitance repair,
# each gets a buffer tree, and the case analysis is then set again.
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 $scan_ports
set largest 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set largest [expr {max($largest, [$net getITermCount])}]
  }
}
puts "pre-route mends: largest signal net fanout after the repair: $largest pins"

# Legalize the new and resized cells only, a site clear on each side
set held {}
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    dpl::set_padding_inst $inst 1 1
    lappend moving $inst
  }
}
puts "pre-route mends: [llength $moving] new or resized cells to legalize"
# The flow's global route stage checks the placement with a global padding of
# CELL_PAD_IN_SITES_DETAIL_PLACEMENT after its antenna step, so the legalization here keeps that padding too.
# Without it, run top-tall-9 stopped there (DPL-0033) on a padding miss beside the warning synchronizer.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[llength $moving]} {
  source $::env(TOP_FLOW_DIR)/bank_evacuate.tcl
  detailed_placement {*}$::env(TOP_DPL_ARGS)
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $moving {
  dpl::set_padding_inst $inst 0 0
}
# If a padding miss remains, legalize every cell that is not locked, as the repair after global routing does
if {[catch {check_placement -verbose} message]} {
  puts "pre-route mends: the placement check failed ($message), so every cell is legalized"
  detailed_placement {*}$::env(TOP_DPL_ARGS)
  check_placement -verbose
}
global_connect
