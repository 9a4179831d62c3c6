# Threshold voltage ECO on the routed block

# The kit draws the R, L and SL flavours of a cell alike, so a swap between them changes no wire and needs
# no routing. Cells on setup misses move one flavour faster where their hold slack allows it. On hold
# misses, cells of the data path and the launching register move one flavour slower where their setup
# slack allows it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_routed.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

# Annotate the final report's extraction of the routed block
# Extracting in this session would write the wires back in another order, and 13 M2 segments of that
# order were lost between the final DEF and the GDS (sign-off's gds/wires check).
read_spef $::env(RESULTS_DIR)/6_1_fill_routed.spef

# margins in ps, the constraints' unit
set setup_margin $::env(VT_ECO_SETUP_MARGIN)
set hold_guard $::env(VT_ECO_HOLD_GUARD)
set hold_floor $::env(VT_ECO_HOLD_FLOOR)
set flavours {R L SL}

# Print slack and the SLVT share
proc report_eco {stage} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "Vt ECO, %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), SLVT %d of %d cells (%.2f%%)" \
    $stage [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min] $slvt $total \
    [expr {100.0 * $slvt / max(1, $total)}]]
}

# Return the master of the next flavour in a direction, or "" at the end of the range
proc next_flavour {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set master [$::db findMaster $stem[lindex $::flavours $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Return the database instances on the data part of a path, the launching register included, each with
# its output pin on the path
proc path_instances {path_end} {
  set found {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq "" || ![$pin is_driver]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
      continue
    }
    dict set found [$db_inst getName] [list $db_inst $pin]
  }
  return [dict values $found]
}

report_eco before

# Setup: one flavour faster for every cell on each missing path, a round at a time
set swapped_fast 0
for {set round 0} {$round < 6} {incr round} {
  set on_paths [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    foreach entry [path_instances $path_end] {
      dict set on_paths [[lindex $entry 0] getName] $entry
    }
  }

  # Leave out cells that also lie on paths near a hold miss
  set candidates [dict create]
  foreach entry [dict values $on_paths] {
    lassign $entry inst pin
    if {[next_flavour $inst 1] eq ""} {
      continue
    }
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack eq "" || $hold_slack eq "INF" || $hold_slack > $hold_floor} {
      dict set candidates [$inst getName] $inst
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name inst} $candidates {
    $inst swapMaster [next_flavour $inst 1]
  }
  incr swapped_fast [dict size $candidates]
  report_eco "setup round $round, [dict size $candidates] cells faster"
}

# Hold: one flavour slower for cells whose every path keeps the guard band of setup slack
set swapped_slow 0
for {set round 0} {$round < 4} {incr round} {
  # Collect the cells first. A setup slack query updates the timing graph, under paths still held.
  set on_paths [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    foreach entry [path_instances $path_end] {
      dict set on_paths [[lindex $entry 0] getName] $entry
    }
  }
  set candidates [dict create]
  foreach entry [dict values $on_paths] {
    lassign $entry inst pin
    if {[next_flavour $inst -1] eq ""} {
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack eq "" || $setup_slack eq "INF" || $setup_slack > $hold_guard} {
      dict set candidates [$inst getName] $inst
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name inst} $candidates {
    $inst swapMaster [next_flavour $inst -1]
  }
  incr swapped_slow [dict size $candidates]
  report_eco "hold round $round, [dict size $candidates] cells slower"
}
puts "Vt ECO: $swapped_fast swaps faster and $swapped_slow slower"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
