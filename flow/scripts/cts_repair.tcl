# Clock tree completion and repair

# Walk from a clock net toward its root through buffers only
proc clock_net_ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      return 0
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
}

# Collect the leaf nets of the ungated tree with their driver positions
set block [ord::get_db_block]
set leaves {}
set register_clock_nets {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set register_clock_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
dict for {name net} $register_clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [clock_net_ungated $net]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend leaves [list $x $y $net]
    }
  }
}
puts "Clock tree: [llength $leaves] ungated leaf nets"

# Give each detached macro clock pin a buffer of its own, beside the nearest ungated leaf
# An SRAM's clock pin loads 25 fF, about as much as 45 registers. Hung on a leaf net of 21 registers, data SRAM 2's
# pin put 6 registers of that leaf at up to 75.7 ps of clock slew at TT on the routed block, against a limit of
# 60 ps (run bank-chain-6, clknet_leaf_3_clk_regs). Each pin now gets a copy of the nearest leaf's buffer, driven
# from that leaf buffer's input net and placed beside the pin, so that it sits one buffer below the same branch
# as the leaf's registers; the legalization below places it.
set macro_clock_buffers 0
foreach entry $::detached_macro_clocks {
  lassign $entry inst_name pin_name root_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $root_name]
    $iterm connect $best
    puts "Clock tree: $inst_name/$pin_name on [$best getName], no ungated leaf found"
    continue
  }
  # The leaf's buffer and its input net
  set leaf_buffer ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set parent ""
  set buffer_in ""
  set buffer_out ""
  foreach leaf_iterm [$leaf_buffer getITerms] {
    if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
      set parent [$leaf_iterm getNet]
      set buffer_in [[$leaf_iterm getMTerm] getName]
    }
    if {[$leaf_iterm isOutputSignal]} {
      set buffer_out [[$leaf_iterm getMTerm] getName]
    }
  }
  if {$parent eq ""} {
    $iterm connect $best
    puts "Clock tree: $inst_name/$pin_name on [$best getName], its buffer has no input net"
    continue
  }
  # A macro named in CTS_MACRO_EARLY takes its buffer's input one level higher still, from the input net of the
  # buffer that drives the leaf buffer's input net, and so is clocked about one buffer earlier than the leaf's
  # registers. The tag SRAM's read data, through the tag compare and the way select, feeds the addresses of the
  # data and mask SRAMs in the same cycle, and that path missed setup by 48.3 ps at SS on bank-chain-6's routed
  # block with the tag SRAM clocked like its leaf (wcc_bank_c6_eco0).
  if {[info exists ::env(CTS_MACRO_EARLY)] && $inst_name in $::env(CTS_MACRO_EARLY)} {
    set upper ""
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver ne "NULL"} {
      foreach upper_iterm [[$parent_driver getInst] getITerms] {
        if {[$upper_iterm isInputSignal] && [$upper_iterm getNet] ne "NULL"} {
          set upper [$upper_iterm getNet]
        }
      }
    }
    if {$upper eq ""} {
      error "Clock tree: $inst_name in CTS_MACRO_EARLY, but [$parent getName] has no buffer above it"
    }
    set parent $upper
  }
  set master [$leaf_buffer getMaster]
  set name "clkbuf_macro_$macro_clock_buffers"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "clknet_macro_$macro_clock_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm $buffer_in] connect $parent
  [$buffer findITerm $buffer_out] connect $net
  $iterm connect $net
  # Beside the pin, outside the SRAM on the side where the pin lies
  set macro_box [$macro getBBox]
  set gap [expr {round(3 * [$block getDbUnitsPerMicron])}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr macro_clock_buffers
  puts [format "Clock tree: %s/%s on its own %s %s, fed from %s (leaf %s, %.1f um away)" $inst_name $pin_name \
    [$master getName] $name [$parent getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "Clock tree: $macro_clock_buffers macro clock buffers"

# Keep the trunk's buffers off the SRAMs' sides
# In run bank-chain-5 the tree's root buffer stood 2 um east of the tag SRAM's pin edge, and the global
# route took its net 42 um outside its pins' box (36.6 fF against 10.6 fF on the tree's estimate), which put
# one half of the tree about 60 ps late at FF and 5,031 endpoints out of hold by up to 104 ps after the
# detailed route. Each buffer of the tree that drives no register and stands within CTS_MACRO_KEEPOUT um of
# an SRAM moves straight out to that distance from the SRAM's nearest side; the legalization below places it.
proc drives_register {net sinks} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}
if {[info exists ::env(CTS_MACRO_KEEPOUT)]} {
  set dbu [$block getDbUnitsPerMicron]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
  set keepout [expr {round($::env(CTS_MACRO_KEEPOUT) * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend macro_boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  set trunk_moves 0
  foreach inst [$block getInsts] {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
        || [drives_register [$output getNet] $sinks]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $width <= $x0 - $keepout || $x >= $x1 + $keepout || $y + $height <= $y0 - $keepout || $y >= $y1 + $keepout} {
        continue
      }
      # Move out across the nearest side
      set moves [list [list [expr {$x0 - $keepout - $width - $x}] 0] [list [expr {$x1 + $keepout - $x}] 0] \
        [list 0 [expr {$y0 - $keepout - $height - $y}]] [list 0 [expr {$y1 + $keepout - $y}]]]
      set best [lindex [lsort -integer -index 2 [lmap m $moves {list {*}$m [expr {abs([lindex $m 0]) + abs([lindex $m 1])}]}]] 0]
      set core [$block getCoreArea]
      set new_x [expr {max([$core xMin], min([$core xMax] - $width, $x + [lindex $best 0]))}]
      set new_y [expr {max([$core yMin], min([$core yMax] - $height, $y + [lindex $best 1]))}]
      # A move that would land on an SRAM is not made.
      set blocked 0
      foreach other $macro_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$new_x + $width > $ox0 && $new_x < $ox1 && $new_y + $height > $oy0 && $new_y < $oy1} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      puts [format "Clock tree: %s moves from (%.1f, %.1f) to (%.1f, %.1f), away from an SRAM" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
      $inst setLocation $new_x $new_y
      set x $new_x
      set y $new_y
      incr trunk_moves
    }
  }
  puts "Clock tree: $trunk_moves trunk buffer moves away from the SRAMs"
}

# Move registers off the tree's branch nets
# The tree builder can leave a register on a net that also drives the next level's buffers. Such a net spans
# the whole cluster of those buffers, and a register at its far end read 97 ps of clock slew at TT on the
# routed block, against 60 ps (run bank-chain-3, u_response.g_entry[2].stored[279]). Each such register moves
# to the net of the nearest of those buffers, which carries the same clock one buffer later, and on down while
# that net drives buffers too. The repair below then times the registers at their new arrival.
proc clock_child_nets {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    # A macro clock pin's own buffer takes no register.
    if {$cell eq "" || ![get_property $cell is_buffer] || [string match clkbuf_macro_* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [list $inst [$output getNet]]
      }
    }
  }
  return $children
}
set branch_moves 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set first [$net getName]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set levels 0
  while {[llength [set children [clock_child_nets $net]]] && $levels < 8} {
    set best ""
    set best_distance 0
    foreach child $children {
      lassign $child inst child_net
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $child_net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    set net $best
    incr levels
  }
  if {$levels} {
    incr branch_moves
    puts [format "Clock tree: %s moves from branch net %s to %s, %d levels down" [get_full_name $pin] $first [$net getName] $levels]
  }
}
puts "Clock tree: $branch_moves registers moved off branch nets"

# Order the scan chains again by leaf net of the tree
source $::env(SHARED_FLOW_DIR)/scan_reorder.tcl

# Read the constraints again with the tree in place
# The port delays then count from the registers' mean clock arrival, which only exists now.
set ::clock_tree_built 1
delete_clock [all_clocks]
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_clock_skew
report_wns -max
report_worst_slack -min

# Repair setup and hold at every loaded corner
# Hold repair may also use the kit's delay cells, which the platform bars with every other *xp* cell.
# One of them covers a scan hop that would otherwise take a chain of buffers.
repair_timing_helper -setup
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_wns -max
report_tns -max
report_worst_slack -min
