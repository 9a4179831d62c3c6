# Scan chain reorder after the clock tree

# The chains are stitched by location before the tree exists. Once it is built, a hop between flops on
# different leaf nets of the tree sees their skew and both branches' derates. On the top's first tree about
# half of those hops missed hold, and every hop within a leaf net met it. Each chain keeps its flops, its
# first flop and its last flop, and its interior is ordered again leaf net by leaf net.
set block [ord::get_db_block]
source [file join $::env(SHARED_FLOW_DIR) scan_order.tcl]

# Return the flop whose scan output reaches a scan input, through buffers, or "" for a port.
proc scan_source_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm $::env(SCAN_IN_PIN)] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the center of an instance.
proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order items {name x y} greedily from a point, nearest first.
proc scan_nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item name x y
  }
  return $order
}

# Link every scan flop to the flop that feeds its scan input
set successor [dict create]
set starts {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm $::env(SCAN_IN_PIN)]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set source [scan_source_flop $scan_in]
  if {$source eq ""} {
    lappend starts $inst
  } else {
    if {[dict exists $successor [$source getName]]} {
      error "scan reorder: [$source getName] feeds two scan inputs"
    }
    dict set successor [$source getName] $inst
  }
}

set hops_before 0
set hops_after 0
set removed 0
foreach first $starts {
  # Walk the chain from its first flop
  set chain [list $first]
  set name [$first getName]
  while {[dict exists $successor $name]} {
    set next [dict get $successor $name]
    lappend chain $next
    set name [$next getName]
    if {[llength $chain] > 1000000} {
      error "scan reorder: the chain from [$first getName] does not end"
    }
  }
  if {[llength $chain] < 4} {
    continue
  }
  set last [lindex $chain end]

  # Group the interior by leaf clock net, each group at its mean place
  set groups [dict create]
  foreach inst [lrange $chain 1 end-1] {
    set clock_net [[$inst findITerm CLK] getNet]
    set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    dict lappend groups $key $inst
  }
  set previous ""
  foreach inst $chain {
    set clock_name [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $clock_name ne $previous} {
      incr hops_before
    }
    set previous $clock_name
  }
  set group_items {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [scan_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend group_items [list $key [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # Visit the groups in the stitch's own band order of their centers, and each group's flops nearest
  # first from where the chain stands. Visiting the groups nearest first left far groups to the end, and
  # the hops back to them missed setup by up to 317 ps.
  lassign [scan_center $first] x y
  set order [list $first]
  set bin_width [expr {$::env(SCAN_BIN_UM) * [$block getDbUnitsPerMicron]}]
  foreach group [scan_band_order [lmap item $group_items {list [lindex $item 1] [lindex $item 2] [lindex $item 0]}] $bin_width] {
    set items [lmap inst [dict get $groups [lindex $group 2]] {list $inst {*}[scan_center $inst]}]
    foreach item [scan_nearest_order $items $x $y] {
      lappend order [lindex $item 0]
      lassign $item inst x y
    }
  }
  lappend order $last

  # Connect each scan input to its new predecessor's output
  set freed {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set source [[lindex $order [expr {$index - 1}]] findITerm $::env(SCAN_OUT_PIN)]
    set source_net [$source getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "[[lindex $order [expr {$index - 1}]] getName]_scan"]
      $source connect $source_net
    }
    set scan_in [$inst findITerm $::env(SCAN_IN_PIN)]
    if {[$scan_in getNet] ne $source_net} {
      lappend freed [$scan_in getNet]
      $scan_in disconnect
      $scan_in connect $source_net
    }
  }

  # Remove the buffers that drove only scan inputs and now drive nothing
  while {[llength $freed] > 0} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [$driver findITerm $::env(SCAN_IN_PIN)] ne "NULL"} {
      continue
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set upstream [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend freed $upstream
    }
  }

  set previous ""
  foreach inst $order {
    set clock_name [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $clock_name ne $previous} {
      incr hops_after
    }
    set previous $clock_name
  }
  puts "scan reorder: chain from [$first getName], [llength $order] flops, [dict size $groups] leaf nets, ends on [$last getName]"
}
puts "scan reorder: [llength $starts] chains, hops between leaf nets $hops_before before and $hops_after after, $removed scan buffers removed"
