# Clock tree stage from the balanced tree

# Resume the clock tree stage at its repair, from the balanced tree that clock_balance.tcl keeps
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_balanced.odb 3_place.sdc
set ::clock_tree_built 1
delete_clock [all_clocks]
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Order the scan chains again, with the current reorder script
source $::env(SHARED_FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_repair.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
