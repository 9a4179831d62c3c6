# After global routing of the top: repair on the global route's parasitics

# Placement estimates misjudge the top's long nets both ways. On the global route of run top-route-7,
# whose repair had been done on placement estimates, the global route's parasitics gave setup -212.4 ps
# (placement estimates: -58.2 ps), 1,031 slew misses (74) and hold -135.6 ps at FF (-283.7 ps). The
# worst were a configuration broadcast from the west strip to bank 3 with a 2.4 ns slew, the channel
# stages' links routed on M2 beside the banks, and the sensor's control inputs. The flow's own repair
# after global routing is off (SKIP_INCREMENTAL_REPAIR), because it legalizes within 500 sites, which
# cannot move a buffer from over a bank to a row. This hook repairs slew, capacitance, setup and hold on
# the global route's parasitics, moves the cells that repair left over a bank to the rows beside it,
# legalizes the new and resized cells only, and routes the block again.
set block [ord::get_db_block]

# Return the master of every instance, by instance name.
proc post_grt_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Print the timing and electrical state on the global route's parasitics.
proc post_grt_report {when} {
  estimate_parasitics -global_routing
  puts [format "post-route repair %s: setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS, %d setup and %d hold endpoints miss, %d slew and %d capacitance misses" \
    $when [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
post_grt_report before

# Repair in rounds, each on the route of the round before
# The legalization and the new route after a repair change the nets that it priced: on run top-tall-8 the
# setup repair ended at -27.5 ps, and after the hold buffers' legalization and the new route the block read
# -206.7 ps, on a 45.7 fF net of a wire buffer toward host_req_ready. A later round repairs what the
# route of the round before shows. On run top-tall-9 the first round left setup -71.0 ps and hold -8.1 ps
# at FF, and the second setup -21.4 ps and hold +2.6 ps at FF.
for {set round 1} {$round <= $::env(TOP_GRT_REPAIR_ROUNDS)} {incr round} {
  set before [post_grt_masters $block]

  repair_design -verbose
  estimate_parasitics -global_routing

  # Repair setup and hold in bounded steps
  # The repair routes each change again in the global router's incremental mode. On the 4:1 die (run
  # top-tall-2) setup repair ran about 470 iterations, many of them undone and tried again, and the router's
  # edge usage then wrapped below zero (GRT-0229, usage 65535), which ended the stage. Each repair here is
  # bounded, a stop is caught, and the whole block is routed again below.
  if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(TOP_GRT_REPAIR_ITERATIONS) -verbose} message]} {
    puts "post-route repair: setup repair stopped: $message"
  }
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  # Hold repair ignored the iteration bound on that run: it stood at -57.8 ps on one scan hop
  # (u_evict.taken_index[2]) and went on adding buffers, 1,184 after 770 iterations, with its total slack
  # unchanged for the last 200. A buffer budget bounds it instead.
  if {[catch {repair_timing -hold -hold_margin 5 -max_iterations $::env(TOP_GRT_REPAIR_ITERATIONS) \
        -max_buffer_percent $::env(TOP_GRT_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "post-route repair: hold repair stopped: $message"
  }
  set_dont_use $::env(DONT_USE_CELLS)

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
  puts "post-route repair: [llength $moving] new or resized cells to legalize"
  if {[llength $moving]} {
    source $::env(TOP_FLOW_DIR)/bank_evacuate.tcl

    # Legalize every cell if the new ones find no room among the held ones
    # On run top-tall-3 two wire buffers found no free site within the displacement limit (DPL-0036). The
    # block is routed again from scratch below, so moving held cells costs no route.
    if {[catch {detailed_placement {*}$::env(TOP_DPL_ARGS)} message]} {
      puts "post-route repair: legalizing the new and resized cells alone failed ($message), so every cell is legalized"
      foreach inst $held {
        $inst setPlacementStatus PLACED
      }
      detailed_placement {*}$::env(TOP_DPL_ARGS)
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst 0 0
  }
  check_placement
  global_connect

  # Route the whole block again, about ten minutes, so that no route depends on the repair's incremental state
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt -verbose
  post_grt_report "after round $round"
}
