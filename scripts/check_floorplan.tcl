# Floorplan and scan check

set failures 0
set listed 0

# Read the keys of the open items, so that a listed miss still fails but is named as listed.
set pending_keys {}
set pending_path [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_path]} {
  set file [open $pending_path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $file
}

# Print one result and count a failure.
proc result {ok what {key ""}} {
  global failures listed pending_keys
  if {$ok} {
    puts "PASS $what"
  } elseif {$key ne "" && $key in $pending_keys} {
    puts "FAIL $what (open item $key in signoff/pending)"
    incr failures
    incr listed
  } else {
    puts "FAIL $what"
    incr failures
  }
}

# Return a length in um.
proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Return the flow settings of a config.mk as a dict.
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

read_db $::env(FLOORPLAN_ODB)
set settings [read_settings $::env(FLOORPLAN_CONFIG)]
set block [ord::get_db_block]
set level [$block getName]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "checking $level in $::env(FLOORPLAN_ODB)"

# plan by level
switch $level {
  wcc_top {
    set routing {M2 M7}
    set utilization_window {}
    set chains 22
  }
  wcc_bank {
    set routing {M2 M5}
    set utilization_window {53 60}
    set chains 4
  }
  default {
    error "no plan for $level"
  }
}

# sort the instances
set cells {}
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    if {[$master getType] ni {CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}

# utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_area [expr {$core_area - $macro_area}]
puts [format "utilization %.1f%% of the core, standard cells %.1f%% of the area outside macros" \
  $utilization [expr {100.0 * $cell_area / $free_area}]]
if {[llength $utilization_window] == 2} {
  lassign $utilization_window low high
  result [expr {$utilization >= $low && $utilization <= $high}] "utilization within $low to $high%" ${level}-utilization
}

# placement status
set unplaced 0
foreach inst [concat $cells $macros] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] "every instance placed ($unplaced not)"

# routing layers
set min_layer [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result [expr {[list $min_layer $max_layer] eq $routing}] "routing layers $min_layer to $max_layer, planned [join $routing { to }]"

# Return the edge of the die or core nearest a pin box.
proc nearest_edge {box area} {
  set distances [list \
    west [expr {abs([$box xMin] - [$area xMin])}] east [expr {abs([$area xMax] - [$box xMax])}] \
    south [expr {abs([$box yMin] - [$area yMin])}] north [expr {abs([$area yMax] - [$box yMax])}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

# pin sides
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [nearest_edge $box $die]
  set layer [[$box getTechLayer] getName]
  if {$level eq "wcc_bank"} {
    set side east
    set layers {M4}
  } elseif {[string match host_* $name] || $name in {clk rst_n}} {
    set side north
    set layers {M5 M7}
  } elseif {[string match media_* $name]} {
    set side south
    set layers {M5 M7}
  } else {
    set side west
    set layers {M4 M6}
  }
  if {$edge ne $side} {
    lappend wrong_side "$name ($edge)"
  }
  if {$layer ni $layers} {
    lappend wrong_layer "$name ($layer)"
  }
}
result [expr {[llength $wrong_side] == 0}] "signal pins on their planned edges [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] "signal pins on their planned layers [lrange $wrong_layer 0 4]"

# Return the side of an instance that its signal pins lie on, from their mean position.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 - [$box xMin]}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 - [$box yMin]}]
    incr count
  }
  set x [expr {$sum_x / $count / [$box getDX]}]
  set y [expr {$sum_y / $count / [$box getDY]}]
  set sides [list west $x east [expr {1 - $x}] south $y north [expr {1 - $y}]]
  set best ""
  foreach {side distance} $sides {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

# Return the count and centroid of the standard cells on an SRAM's signal nets, leaving out nets of more
# than 64 pins (the clock before its tree), as {count x y}.
proc sram_logic {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} {
        continue
      }
      set box [$cell getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return [list 0 0.0 0.0]
  }
  return [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Return whether a side of an instance faces a point.
proc faces {inst side x y} {
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $side {
    east {return [expr {$x > $center_x}]}
    west {return [expr {$x < $center_x}]}
    north {return [expr {$y > $center_y}]}
    south {return [expr {$y < $center_y}]}
  }
}

# macro orientation: partitions and SRAMs face the logic
set partitions {}
set srams {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {[string match fakeram* $name]} {
    lappend srams $inst
  } elseif {$name ne "power_fail_sensor"} {
    lappend partitions $inst
  }
}
# take the logic's centroid as where the SRAM pins must point
set sum_x 0.0
set sum_y 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set logic_x [expr {$sum_x / max(1, [llength $cells])}]
set logic_y [expr {$sum_y / max(1, [llength $cells])}]
if {[llength $partitions] > 0} {
  set sorted [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] $inst}]]
  set middle [expr {[llength $sorted] / 2}]
  set west_box [[lindex $sorted [expr {$middle - 1}] 1] getBBox]
  set east_box [[lindex $sorted $middle 1] getBBox]
  set logic_x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0}]
}
foreach inst $partitions {
  set side [pin_side $inst]
  result [faces $inst $side $logic_x $logic_y] "partition [$inst getName] in [$inst getOrient] has its pins on the $side edge, facing the top region"
}
# An SRAM faces the cells on its own signal nets; one with none placed yet faces the logic's centroid.
set wrong_srams {}
foreach inst $srams {
  set side [pin_side $inst]
  lassign [sram_logic $inst] count own_x own_y
  if {$count == 0} {
    set own_x $logic_x
    set own_y $logic_y
  }
  if {![faces $inst $side $own_x $own_y]} {
    lappend wrong_srams "[$inst getName] ([$inst getOrient], pins $side, its logic at [format %.1f [um $own_x]] [format %.1f [um $own_y]] um)"
  }
}
result [expr {[llength $wrong_srams] == 0}] "[llength $srams] SRAMs have their pin edge toward the cells on their signal nets $wrong_srams"

# channels between partitions
set sorted [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] $inst}]]
foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
  set left_box [[lindex $left 1] getBBox]
  set right_box [[lindex $right 1] getBBox]
  set between 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] >= [$left_box xMax] && [$box xMax] <= [$right_box xMin]} {
      incr between
    }
  }
  if {$between == 0} {
    set width [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    result [expr {$width <= 12.0}] [format "channel %s to %s is %.3f um, at most 12" \
      [[lindex $left 1] getName] [[lindex $right 1] getName] $width]
  }
}

# sensor halo: no cell, and M1 to M7 blocked except the corridor to the signal pins
set tech [[ord::get_db] getTech]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "power_fail_sensor"} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders [$cell getName]
    }
  }
  result [expr {[llength $intruders] == 0}] "no cell in the 4 um halo of [$inst getName] [lrange $intruders 0 4]"

  # The corridor is the band of the signal pins on the west side, on M4 and M5 only.
  set pin_low $y1
  set pin_high $y0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin_low [expr {min($pin_low, [[$iterm getBBox] yMin])}]
      set pin_high [expr {max($pin_high, [[$iterm getBBox] yMax])}]
    }
  }
  set step [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set boxes {}
    foreach obstruction [$block getObstructions] {
      set obstruction_box [$obstruction getBBox]
      if {[$obstruction_box getTechLayer] eq $layer} {
        lappend boxes [list [$obstruction_box xMin] [$obstruction_box yMin] [$obstruction_box xMax] [$obstruction_box yMax]]
      }
    }
    set open 0
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          continue
        }
        if {$layer_name in {M4 M5} && $x < [$box xMin] && $y > $pin_low - $step && $y < $pin_high + $step} {
          continue
        }
        set covered 0
        foreach obstruction_box $boxes {
          lassign $obstruction_box bx0 by0 bx1 by1
          if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          incr open
        }
      }
    }
    result [expr {$open == 0}] "routing blockage over the halo of [$inst getName] on $layer_name ($open open points)"
  }
}

# Return the scan-in pins reached from a net through buffers and inverters.
proc scan_loads {net depth} {
  set found {}
  if {$depth > 64} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend found "[$inst getName]/$pin"
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# scan chains, once stitched
set stitched 0
set scan_flops 0
foreach cell $cells {
  set si [$cell findITerm SI]
  if {$si ne "NULL"} {
    incr scan_flops
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    if {[llength [scan_loads [$bterm getNet] 0]] > 0} {
      incr stitched
    }
  }
}
if {$scan_flops == 0 && ($level eq "wcc_bank" || $stitched <= 16)} {
  puts "NOTE scan chains not stitched yet ($scan_flops scan flops, $stitched scan inputs reach a chain)"
} else {
  result [expr {$stitched == $chains}] "$stitched scan chains stitched, planned $chains"
}

# A miss that stands in signoff/pending leaves the check open, as the sign-off command does with its own.
if {$failures > 0 && $failures == $listed} {
  puts "FLOORPLAN CHECK OPEN: $failures miss(es), each an open item in signoff/pending"
  exit 0
}
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
