# Clock balance and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the leaf nets of a tree: nets named after its tap that reach register clock pins.
proc leaf_nets {tap_net} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string first $tap_net [$net getName]] < 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Return the driving instance of a net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the register clock pins below a net, through the clock buffers between them, and through the
# clock gates too if asked.
proc tree_sinks {net {through_gates 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set output [$inst findITerm Y]
    set gated [$inst findITerm GCLK]
    if {$pin_name eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet] $through_gates]
    } elseif {$pin_name eq "CLK" && $gated ne "NULL"} {
      if {$through_gates && [$gated getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$gated getNet] 1]
      }
    } elseif {$pin_name eq "CLK"} {
      lappend sinks "[$inst getName]/CLK"
    }
  }
  return $sinks
}

# Check the clones of the taps
# The tree builder clones a tap to drive a tree of its own for the clock gates below it. A clone that
# drives more clock pins than one cluster directly has no tree, so that stops the run.
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [string match *_tap [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr direct
      }
    }
    puts "clock balance: [$inst getName] drives [$net getName] with $direct clock pins directly"
    if {$direct > $::env(CTS_CLUSTER_SIZE)} {
      error "clock balance: the clone [$inst getName] drives $direct clock pins without a tree"
    }
  }
}

# Hang each SRAM clock pin on the nearest leaf of the core tree.
set leaves [leaf_nets clk_core]
if {[llength $leaves] == 0} {
  error "clock balance: no leaf nets of clk_core"
}
foreach {inst_name pin_name} $::clock_trunk_srams {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach net $leaves {
    lassign [[net_driver $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  $iterm connect $nearest
  puts [format "clock balance: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}

# Time the tree as built, with the clock arrival procedures that the constraints use
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the arrival of a pin's rising clock at a corner, in ps.
proc clock_pin_arrival {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $arrivals core_clk $corner] * 1e12}]
}

# Return the mean arrival at the top's registers at a corner, in ps.
proc register_mean {corner} {
  lassign [::clock_arrival::measure core_clk] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# Return the mean arrival at a list of register clock pins at a corner, in ps.
proc group_mean {pin_names corner} {
  set total 0.0
  foreach pin_name $pin_names {
    set total [expr {$total + [clock_pin_arrival $pin_name $corner]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# Add a delay buffer ahead of one or more pins, one for each net that they are on, at the first pin's cell.
proc add_delay {pin_names cell stem} {
  set by_net {}
  foreach pin [get_pins $pin_names] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {net_name pins} $by_net {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
    lassign [$inst getLocation] x y
    set count 0
    while {[[ord::get_db_block] findInst ${stem}_$count] ne "NULL"} {
      incr count
    }
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${stem}_$count -net_name ${stem}_net_$count
  }
}

# Return how many delay buffers to add for a shortfall, a little less than it needs, so that the next round
# measures again before the last one.
proc delay_count {shortfall step} {
  return [expr {max(1, int($shortfall / $step))}]
}

# Return the bank's insertion delay, midway between the rising edges of its clock tree paths. A view
# without them has an ideal clock, and its insertion delay is 0.
proc bank_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set times {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $side]
    if {[regexp $pattern $text -> time]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return 0.0
  }
  if {[llength $times] != 2} {
    error "clock balance: $lib_file has only one clock tree path"
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Balance at the slow corner. The core group is every register below the core tap and its clones, which
# the tree builder adds to drive the clock gates. Each zone tap's registers must arrive with the core
# group, and each bank clock pin ahead of the registers' mean by the bank's own insertion delay. An early
# branch gets BUFx2 delay cells ahead of its last driver, and a late one delays the whole core group
# instead. The ungated and gated registers of the core group are reported apart.
set corner slow
set tolerance $::env(TOP_BANK_CLOCK_TOLERANCE)
set delay_cell $::env(TOP_DELAY_BUFFER)
set delay_step 20.0
set bank_insertion [bank_insertion $::env(TOP_BANK_SLOW_LIB)]
puts [format "clock balance: bank insertion delay %.1f ps from %s" $bank_insertion [file tail $::env(TOP_BANK_SLOW_LIB)]]
# Return a tap with its clones, which share its input.
proc tap_group {tap} {
  set group [list $tap]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clone_\[0-9\]+_$tap\$" [$inst getName]]} {
      lappend group [$inst getName]
    }
  }
  return $group
}

set core_taps [tap_group clk_core_tap]
set ungated_sinks [tree_sinks [$block findNet clk_core]]
set core_sinks {}
foreach tap $core_taps {
  lappend core_sinks {*}[tree_sinks [[[$block findInst $tap] findITerm Y] getNet] 1]
}
set gated_sinks [lmap sink $core_sinks {expr {$sink in $ungated_sinks ? [continue] : $sink}}]
puts "clock balance: core group of [llength $core_sinks] registers, [llength $ungated_sinks] ungated, on [join $core_taps {, }]"
set zone_sinks {}
foreach tap $::clock_trunk_zone_taps {
  set sinks {}
  foreach member [tap_group $tap] {
    lappend sinks {*}[tree_sinks [[[$block findInst $member] findITerm Y] getNet] 1]
  }
  dict set zone_sinks $tap $sinks
}
# Keep the tree as built, for trying balance changes without building it again
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Bring the clock gates' groups and the ungated leaf nets to one arrival first
source $::env(TOP_FLOW_DIR)/clock_groups.tcl

for {set round 0} {$round < 60} {incr round} {
  set mean [register_mean $corner]
  set core_mean [group_mean $core_sinks $corner]
  set ungated_mean [group_mean $ungated_sinks $corner]
  set gated_mean [expr {[llength $gated_sinks] ? [group_mean $gated_sinks $corner] : $ungated_mean}]
  set target [expr {$mean - $bank_insertion}]
  set early {}
  set late {}
  set line [format "clock balance %2d: register mean %.1f ps, core %.1f ps (ungated %.1f, gated %.1f), bank target %.1f ps," \
    $round $mean $core_mean $ungated_mean $gated_mean $target]
  dict for {tap sinks} $zone_sinks {
    set arrival [group_mean $sinks $corner]
    append line [format " %s %.1f" $tap $arrival]
    if {$arrival < $core_mean - $tolerance} {
      lappend early [lmap member [tap_group $tap] {string cat $member /A}] [expr {$core_mean - $arrival}]
    } elseif {$arrival > $core_mean + $tolerance} {
      lappend late $tap [expr {$arrival - $core_mean}]
    }
  }
  foreach {bank_name net_name} $::clock_trunk_bank_nets {
    set arrival [clock_pin_arrival $bank_name/clk $corner]
    append line [format " %s %.1f" $bank_name $arrival]
    if {$arrival < $target - $tolerance} {
      lappend early ${net_name}_driver/A [expr {$target - $arrival}]
    } elseif {$arrival > $target + $tolerance} {
      lappend late $bank_name [expr {$arrival - $target}]
    }
  }
  puts $line
  # A late branch delays the whole core group, by half of the largest such miss, and nothing else moves in
  # that round, because the delay moves the register mean and with it every bank's target. Otherwise each
  # early branch gets half of its own miss. Correcting only the largest miss of all took 36 rounds.
  set late_shortfall 0.0
  foreach {branch shortfall} $late {
    set late_shortfall [expr {max($late_shortfall, $shortfall)}]
  }
  if {$late_shortfall > 0} {
    for {set count 0} {$count < [delay_count [expr {$late_shortfall / 2}] $delay_step]} {incr count} {
      add_delay [lmap tap $core_taps {string cat $tap /A}] $delay_cell clk_core_delay
    }
  } elseif {[llength $early] > 0} {
    foreach {pin_names shortfall} $early {
      set stem [string map {/A {} _driver {}} [lindex $pin_names 0]]_delay
      for {set count 0} {$count < [delay_count [expr {$shortfall / 2}] $delay_step]} {incr count} {
        add_delay $pin_names $delay_cell $stem
      }
    }
  } else {
    break
  }
  estimate_parasitics -placement
}
if {[llength $early] > 0 || [llength $late] > 0} {
  error "clock balance: branches not within $tolerance ps of their target after $round rounds"
}

# Report the balance at every corner.
foreach corner_name {slow fast} {
  set mean [register_mean $corner_name]
  set line [format "clock balance at %s: register mean %.1f ps," $corner_name $mean]
  foreach {bank_name net_name} $::clock_trunk_bank_nets {
    append line [format " %s %.1f" $bank_name [clock_pin_arrival $bank_name/clk $corner_name]]
  }
  puts $line
}

# Read the constraints again, so that port delays count from the registers' mean arrival.
delete_clock [all_clocks]
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_clock_skew
report_wns -max
report_worst_slack -min

# Order the scan chains again by leaf net of the tree, so that few scan hops cross between branches
source $::env(SHARED_FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement
report_worst_slack -min

# Keep the balanced tree before repair, for tracing the clock paths
write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# Repair setup and hold, and legalize
source $::env(TOP_FLOW_DIR)/clock_repair.tcl
