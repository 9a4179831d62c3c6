# Clock tree repair

# Repair setup, then hold, and legalize the repair
# Hold repair may use the kit's delay cells, each with a free site on either side for the router. When it
# reaches the repair's buffer limit (RSZ-0060), the stage goes on with the hold misses that remain, which
# the report below gives.
repair_timing_helper -setup
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
if {[catch {repair_timing_helper -hold} message]} {
  puts "clock repair: hold repair stopped: $message"
}
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(HOLD_DELAY_PADDING)]} {
  set_placement_padding -masters $::env(HOLD_DELAY_CELLS) -left $::env(HOLD_DELAY_PADDING) -right $::env(HOLD_DELAY_PADDING)
}
source $::env(TOP_FLOW_DIR)/bank_evacuate.tcl
detailed_placement {*}$::env(TOP_DPL_ARGS)
check_placement -verbose
estimate_parasitics -placement
report_wns -max
report_tns -max
report_worst_slack -min
