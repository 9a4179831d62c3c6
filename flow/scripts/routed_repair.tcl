# Routed repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set spef_dir $::env(REPAIR_SPEF_DIR)

# Extract the routed block in a session of its own
# The extraction writes every wire back in driver order and drops the router's patches (78,000 on this
# block), so the detailed route of the same session then met about a million violations on nets that the
# repair never touched. This session writes the parasitics for the next and saves no database.
if {[env_var_equals REPAIR_EXTRACT_ONLY 1]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $spef_dir
  write_spef [file join $spef_dir SS.spef]
  file copy -force [file join $spef_dir SS.spef] [file join $spef_dir FF.spef]
  puts "Routed repair: parasitics written to $spef_dir"
  exit
}

# Print slack, electrical misses and the cell count
proc report_repair {stage} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr cells
    }
  }
  puts [format "Routed repair, %s: setup %.1f ps at slow (TNS %.0f ps), hold %.1f ps at fast, %.1f ps at slow" $stage \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max] \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
  puts [format "Routed repair, %s: %d setup and %d hold endpoints miss, %d slew and %d capacitance misses, %d cells" \
    $stage [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $cells]
}

# Annotate the parasitics of this layout, one file a corner
foreach {corner file} {slow SS.spef fast FF.spef} {
  log_cmd read_spef -corner $corner [file join $spef_dir $file]
}
report_parasitic_annotation
report_repair before

# Note every cell's master, place and pin nets
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Strip the threshold voltage from a master name
# The kit draws its flavours of a cell alike, so a swap between them keeps the wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

remove_fillers
set before [cell_state $block]
puts "Routed repair: [dict size $before] cells before the repair"

# Track the edits for the incremental global route
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Drive each output port that a flip-flop drives through a buffer (port_buffers.tcl)
# Sign-off wants a buffer or a pad at each port that switches, and the scan stitch ends each chain on its pin.
source $::env(SHARED_FLOW_DIR)/port_buffers.tcl
buffer_output_ports $block $::env(REPAIR_PORT_BUFFER)

# Move registers off the clock trunks
# The tree left a few registers on nets that drive leaf buffers, up to 60 um from the driver, and their clock
# pins saw 138 ps of slew at the typical corner. Each moves to the nearest leaf buffer on the same net,
# which gives it the same depth as its neighbours.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {![$master isSequential] || [string match ICG* [$master getName]]
      || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set trunk [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set leaf ""
  set best_distance 0
  set buffers 0
  foreach iterm [$trunk getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    incr buffers
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$leaf eq "" || $distance < $best_distance} {
      set leaf $buffer
      set best_distance $distance
    }
  }
  if {$buffers >= 2} {
    set leaf_net [[$leaf findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    puts "Routed repair: [$inst getName] clocked from [$leaf_net getName], [expr {$best_distance / 1000.0}] um away"
  }
}

# Repair slew and capacitance on wires estimated from placement
# A buffer on a routed net splits it into new nets, which sign-off's parasitics do not cover, and the repair
# prices a new net with no wire at all (EST-0027). In run bank-route-5 slew repair on sign-off's parasitics
# put a BUFx2 on a 125 um net, and setup fell to -432.6 ps after routing. On placement estimates every net,
# old or new, has a wire.
log_cmd estimate_parasitics -placement
log_cmd repair_design -verbose

# Repair setup on sign-off's parasitics by sizing and threshold voltage swaps only, which make no net
foreach {corner file} {slow SS.spef fast FF.spef} {
  log_cmd read_spef -corner $corner [file join $spef_dir $file]
}
# The repair stops (RSZ-0022) unless some buffer is allowed, so the smallest one stays, unused by this sequence.
set buffer_cells [get_lib_cells {BUF* HB*}]
set_dont_use $buffer_cells
unset_dont_use [get_lib_cells BUFx2_ASAP7_75t_L]
log_cmd repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 \
  -sequence vt_swap,sizeup,swap -verbose

# Repair hold with buffers and delay cells
# A hold buffer stands beside the load that it delays, so its nets are about as long as the old net's ends.
unset_dont_use $buffer_cells
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
log_cmd repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
report_repair repaired
if {[env_var_equals REPAIR_TRIAL 1]} {
  puts "Routed repair: trial only, nothing written"
  exit
}

# Legalize the new and resized cells only
# Each one keeps a site free on both sides, because a new neighbour that abuts a routed cell can take the
# last access point of one of its pins (DRT-1231).
set held {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $before $name]
      && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    dpl::set_padding_inst $inst 1 1
    lappend moving $inst
  }
}
puts "Routed repair: [llength $held] cells held in place, [llength $moving] to legalize"
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $moving {
  dpl::set_padding_inst $inst 0 0
}
check_placement -verbose

# Collect the nets whose pins changed or moved
set after [cell_state $block]
set changed {}
set edited {}
dict for {name entry} $after {
  lassign $entry master location orient pins
  if {![dict exists $before $name]} {
    lappend changed {*}[dict values $pins]
    lappend edited $name
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient old_pins
  if {[footprint $master] ne [footprint $old_master] || $location ne $old_location || $orient ne $old_orient} {
    lappend changed {*}[dict values $pins] {*}[dict values $old_pins]
    lappend edited $name
    continue
  }
  foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
    set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    if {$net ne $old_net} {
      lappend changed $net $old_net
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend changed {*}[dict values [lindex $entry 3]]
  }
}
set dirty {}
foreach net_name [lsort -unique $changed] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set dirty $net_name $net
  }
}
puts "Routed repair: [llength $edited] cells new, resized or moved, [dict size $dirty] nets changed"

# Take up the wires of the changed nets and route them globally
foreach {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental -allow_congestion -verbose

# Clear the access points that the route stage stored
# The router's write-back of access points fails on this block when it keeps the old ones beside the new
# cells (DRT-0300, or a crash in dbITerm::setAccessPoint), so every pin is accessed afresh.
set pin_access_top 0
set masters {}
foreach inst [$block getInsts] {
  set pin_access_top [expr {max($pin_access_top, [$inst getPinAccessIdx])}]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
foreach master [dict values $masters] {
  for {set index 0} {$index <= $pin_access_top} {incr index} {
    $master clearPinAccess $index
  }
}

# Take up every signal wire and route the block again in detail from its guides
# Holding the unchanged nets as fixed shapes and routing only the changed ones left about 120 shorts against
# the held wires on M2, and taking up the held nets over the edited cells as well reached 158 violations
# after 13 passes and then stopped in the write-back of access points (DRT-0300). The unchanged nets keep
# the guides of the route stage and the changed nets get new ones from the incremental global route, so the
# detailed route follows the old topology, and slack moves by a few picoseconds only.
set unguided {}
set taken_up 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken_up
  }
  if {[$net getTermCount] >= 2 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "Routed repair: $taken_up wires taken up, [llength $unguided] nets without guides"
if {[llength $unguided]} {
  error "routed repair: nets without global route guides: [lrange $unguided 0 9]"
}
set drc_report $::env(REPORTS_DIR)/5_4_repair_drc.rpt
set route_start [clock seconds]
log_cmd detailed_route -output_drc $drc_report -droute_end_iter $::env(REPAIR_ROUTE_ITERATIONS) -verbose 1
set violations [regexp -all {violation type:} [exec cat $drc_report]]
puts [format "Routed repair: detailed route left %d violations in %.1f minutes" $violations \
  [expr {([clock seconds] - $route_start) / 60.0}]]
if {$violations > 0} {
  error "routed repair: the detailed route left $violations violations"
}
if {![design_is_routed]} {
  error "routed repair: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Time the result with the flow's extraction
# It reorders the wires in memory only, since the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair.spef
read_spef $::env(RESULTS_DIR)/5_4_repair.spef
report_repair after
