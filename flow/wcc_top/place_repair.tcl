# Top setup repair after placement

# The stock place stage repairs no setup, and the paths across the inner banks lose their margin to wires.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

# legalize the repaired cells
source $::env(TOP_FLOW_DIR)/bank_evacuate.tcl
detailed_placement {*}$::env(TOP_DPL_ARGS)
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns -max
report_tns -max
