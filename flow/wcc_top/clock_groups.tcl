# Clock gate group balance

# The tree builder balances the registers behind one clock gate among themselves, but not the gates against
# each other or against the ungated registers. On the first balanced tree the host intake registers arrived
# 148 ps after the registers' mean and the ungated ones 76 ps before it, so port registers missed their
# 30 ps window and scan hops between groups missed hold. Every group that arrives early gets BUFx2 delay
# cells, ahead of its clock gate or, for ungated registers, ahead of their pins on each leaf net, until all
# groups are within the tolerance of the target set below. Uses tree_sinks and delay_count of clock_balance.tcl.
# A group is corrected only when it is early by more than the tolerance, which is near one delay cell's
# delay. With 10 ps, each round's single cells overshot and moved the latest group up by 7 to 15 ps.
set group_tolerance $::env(TOP_CLOCK_GROUP_TOLERANCE)
set group_step 18.0
set group_corner slow

# Return the measured clock arrival of every core_clk register, by clock pin name, at a corner in ps.
proc register_arrivals {corner} {
  lassign [::clock_arrival::measure core_clk] clock_name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {[dict get $corners $corner] * 1e12}]
  }
  return [list $arrivals [expr {[dict get $means $corner] * 1e12}]]
}

# Add a delay cell ahead of clock pins that share a net, and return its input. The pins are database
# terminals, since the escaped names of generated instances do not match as patterns.
proc add_group_delay {iterms cell_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  set net [[lindex $iterms 0] getNet]
  set index [incr ::clock_group_delay_count]
  set inst [odb::dbInst_create $block $master clk_group_delay_$index]
  set output_net [odb::dbNet_create $block clk_group_delay_net_$index]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output_net
  }
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}
set ::clock_group_delay_count 0

# Collect the groups of core_clk registers: one for each clock gate, and one for each leaf net of ungated
# registers
lassign [register_arrivals $group_corner] register_pins register_mean
set groups [dict create]
set gated_pins [dict create]
foreach inst [$block getInsts] {
  set gated_clock [$inst findITerm GCLK]
  if {$gated_clock eq "NULL" || [$gated_clock getNet] eq "NULL"} {
    continue
  }
  set sinks [lmap pin [tree_sinks [$gated_clock getNet] 1] {expr {[dict exists $register_pins $pin] ? $pin : [continue]}}]
  if {[llength $sinks] == 0} {
    continue
  }
  dict set groups [$inst getName] [list [list [$inst findITerm CLK]] $sinks]
  foreach pin $sinks {
    dict set gated_pins $pin 1
  }
}
set ungated_by_net [dict create]
foreach pin [dict keys $register_pins] {
  if {![dict exists $gated_pins $pin]} {
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    dict lappend ungated_by_net [[$iterm getNet] getName] [list $pin $iterm]
  }
}
dict for {net_name entries} $ungated_by_net {
  dict set groups "leaf $net_name" [list [lmap entry $entries {lindex $entry 1}] [lmap entry $entries {lindex $entry 0}]]
}
if {[dict size $gated_pins] == 0} {
  error "clock groups: no register behind a clock gate matched the measured arrivals"
}
puts "clock groups: [dict size $groups] groups, [dict size $gated_pins] gated and [expr {[dict size $register_pins] - [dict size $gated_pins]}] ungated registers"

# Delay the early groups toward the latest
set group_buffers 0
set delayed [dict create]
for {set round 0} {$round < 6} {incr round} {
  lassign [register_arrivals $group_corner] register_pins register_mean
  set group_means [dict create]
  dict for {name entry} $groups {
    set total 0.0
    foreach pin [lindex $entry 1] {
      set total [expr {$total + [dict get $register_pins $pin]}]
    }
    dict set group_means $name [expr {$total / [llength [lindex $entry 1]]}]
  }
  # Aim at the latest groups without a delay cell that hold 5% of the registers together. A group that a
  # round's cells carried past the target is not followed, since on a heavily loaded leaf the cells
  # overshot by up to 77 ps. The few registers behind the core register block's gates arrive 100 to 240 ps
  # after the rest, and aiming at them cost 3,663 delay cells; they are left late and their hold paths
  # repaired.
  set sorted [lsort -real -stride 2 -index 1 -decreasing $group_means]
  set target ""
  set covered 0
  foreach {name mean} $sorted {
    if {![dict exists $delayed $name]} {
      incr covered [llength [lindex [dict get $groups $name] 1]]
      if {$covered >= 0.05 * [dict size $register_pins]} {
        set target $mean
        break
      }
    }
  }
  if {$target eq ""} {
    set target [lindex $sorted 1]
  }
  set early 0
  set shortfall_sum 0.0
  dict for {name mean} $group_means {
    if {$mean < $target - $group_tolerance} {
      incr early
      set shortfall_sum [expr {$shortfall_sum + $target - $mean}]
    }
  }
  puts [format "clock groups %d: target %.1f ps; latest %s at %.1f ps, %s at %.1f, %s at %.1f; register mean %.1f ps; %d groups early by %.1f ps on average" \
    $round $target [lindex $sorted 0] [lindex $sorted 1] [lindex $sorted 2] [lindex $sorted 3] [lindex $sorted 4] [lindex $sorted 5] \
    $register_mean $early [expr {$early ? $shortfall_sum / $early : 0.0}]]
  if {$early == 0} {
    break
  }
  dict for {name mean} $group_means {
    set shortfall [expr {$target - $mean}]
    if {$shortfall <= $group_tolerance} {
      continue
    }
    # Grow each group's chain at its input end. The first cell of a leaf net's chain drives all of its
    # registers, and a BUFx2 there overshot by up to 77 ps, so that one is a tree buffer. A group's first
    # round covers only 60% of its miss, since a cell behind a slow leaf net takes up to twice its step and
    # a group carried past the target cannot be brought back.
    set count [delay_count $shortfall $group_step]
    if {![dict exists $delayed $name]} {
      set count [delay_count [expr {0.6 * $shortfall}] $group_step]
      set delay_iterms [lindex [dict get $groups $name] 0]
      set cell [expr {[string match "leaf *" $name] ? [lindex $::env(TOP_TREE_BUFFERS) 0] : $delay_cell}]
      dict set delayed $name [add_group_delay $delay_iterms $cell]
      incr group_buffers
      incr count -1
    }
    for {} {$count > 0} {incr count -1} {
      dict set delayed $name [add_group_delay [list [dict get $delayed $name]] $delay_cell]
      incr group_buffers
    }
  }
  estimate_parasitics -placement
}
puts "clock groups: $group_buffers delay cells added"
