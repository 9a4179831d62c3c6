# Routed repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Keep the routed database as it was
write_db $::env(RESULTS_DIR)/5_route_before_repair.odb

# Time the routed block with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_before_repair.spef
read_spef $::env(RESULTS_DIR)/5_route_before_repair.spef
set_propagated_clock [all_clocks]
puts "Routed repair: before"
report_wns -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note every cell's master and place, so that the nets of changed cells can be found afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, capacitance, setup and hold
# The kit's delay cells may serve hold, padded as after the tree.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(HOLD_DELAY_PADDING)]} {
  set_placement_padding -masters $::env(HOLD_DELAY_CELLS) -left $::env(HOLD_DELAY_PADDING) -right $::env(HOLD_DELAY_PADDING)
}
detailed_placement
check_placement -verbose

# Collect the nets of new, resized and moved cells
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}

# Add the nets that the detailed route left with violations
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set drc_nets 0
if {[file exists $drc_file]} {
  set file [open $drc_file]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
        incr drc_nets
      }
    }
  }
  close $file
}

# Take up the wires of those nets and route them again
foreach {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Routed repair: [dict size $dirty] nets to route again, $drc_nets of them from the route's violations"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_after_repair.spef
read_spef $::env(RESULTS_DIR)/5_route_after_repair.spef
puts "Routed repair: after"
report_wns -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
