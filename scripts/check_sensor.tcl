# Sensor halo and rail check

set check sensor
set halo_um 4.0
set lowest_free_layer M8

# Return the shapes of a routed signal wire as {layer x0 y0 x1 y1}.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set point ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {$point ne ""} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $point x0 y0
        lassign $next x1 y1
        lappend shapes [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set point $next
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $point x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      # A patch that the router added at the current point. The Tcl interface cannot return its box
      # (getRect takes its four results by reference), so the patch is taken as a box of 0.5 um on every side
      # of the point, larger than any patch, which can only widen what the check sees.
      lassign $point x y
      set reach [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
      lappend shapes [list [$layer getName] [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
  }
  return $shapes
}

# Return the shapes of a special net that overlap a region, as {layer x0 y0 x1 y1}, with every layer of its vias.
proc special_shapes {net region} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $region]} {
        continue
      }
      if {![$sbox isVia]} {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        continue
      }
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $shapes
}

# Return whether two boxes {x0 y0 x1 y1} overlap with some area.
proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Return the part of the first box that lies in the second.
proc clip {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Return whether the first box lies inside the second.
proc inside {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

if {[catch {
  set failures {}

  # read the top
  set path $::env(CHECK_ODB)
  if {![file exists $path]} {
    error "no database $path"
  }
  read_db $path
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  puts "reading [$block getName] from $path"

  # find the sensor, its halo and its pins
  set sensors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "power_fail_sensor"} {
      lappend sensors $inst
    }
  }
  if {[llength $sensors] != 1} {
    error "[llength $sensors] power_fail_sensor instances, expected 1"
  }
  set sensor [lindex $sensors 0]
  set sensor_box [$sensor getBBox]
  set footprint [list [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]]
  set margin [expr {round($halo_um * $dbu)}]
  set halo [list [expr {[$sensor_box xMin] - $margin}] [expr {[$sensor_box yMin] - $margin}] \
    [expr {[$sensor_box xMax] + $margin}] [expr {[$sensor_box yMax] + $margin}]]
  puts [format "sensor %s at %.3f %.3f um, halo %.1f um" [$sensor getName] \
    [expr {[$sensor_box xMin] / double($dbu)}] [expr {[$sensor_box yMin] / double($dbu)}] $halo_um]
  set low_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getName] eq $lowest_free_layer} {
      break
    }
    lappend low_layers [$layer getName]
  }
  if {[llength $low_layers] == [llength [$tech getLayers]]} {
    error "no layer $lowest_free_layer"
  }

  # The pin shapes below are placed from the sensor's origin, which holds in R0 only.
  if {[$sensor getOrient] ne "R0"} {
    error "the check expects the sensor in R0, not [$sensor getOrient]"
  }

  # Pin shapes of the sensor's signal nets, widened by one track so that a wire may end on them.
  set reach [expr {round(0.1 * $dbu)}]
  set pin_boxes [dict create]
  foreach iterm [$sensor getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [$sensor getLocation] origin_x origin_y
        dict lappend pin_boxes [$net getName] [list [expr {$origin_x + [$box xMin] - $reach}] [expr {$origin_y + [$box yMin] - $reach}] \
          [expr {$origin_x + [$box xMax] + $reach}] [expr {$origin_y + [$box yMax] + $reach}]]
      }
    }
  }
  puts "[dict size $pin_boxes] signal nets reach the sensor's pins"

  # signal wires in the halo and over the sensor
  set routed 0
  set intruders {}
  set over_sensor {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set name [$net getName]
    foreach shape [wire_shapes $wire] {
      set layer [lindex $shape 0]
      set rect [lrange $shape 1 4]
      if {$layer ni $low_layers || ![overlaps $rect $halo]} {
        continue
      }
      if {![dict exists $pin_boxes $name]} {
        lappend intruders "$name ($layer)"
        continue
      }
      if {[overlaps $rect $footprint]} {
        set covered 0
        foreach pin_box [dict get $pin_boxes $name] {
          if {[inside [clip $rect $footprint] $pin_box]} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend over_sensor "$name ($layer)"
        }
      }
    }
  }
  set intruders [lsort -unique $intruders]
  set over_sensor [lsort -unique $over_sensor]
  puts "$routed signal nets routed, [llength $intruders] foreign nets in the halo below $lowest_free_layer, [llength $over_sensor] sensor nets over the sensor beyond their pins"
  foreach entry [lrange [concat $intruders $over_sensor] 0 9] {
    puts "  $entry"
  }
  if {$routed == 0} {
    lappend failures "no signal net is routed, so the wiring at the sensor cannot be judged"
  }
  if {[llength $intruders] > 0} {
    lappend failures "[llength $intruders] other nets enter the halo below $lowest_free_layer"
  }
  if {[llength $over_sensor] > 0} {
    lappend failures "[llength $over_sensor] sensor nets run over the sensor below $lowest_free_layer"
  }

  # supply wiring in the halo
  # The sensor's supply pins are on M8, so no supply shape of any net belongs below it in the halo.
  set supply_intruders {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach shape [special_shapes $net $halo] {
      if {[lindex $shape 0] in $low_layers && [overlaps [lrange $shape 1 4] $halo]} {
        lappend supply_intruders "[$net getName] ([lindex $shape 0])"
      }
    }
  }
  set supply_intruders [lsort -unique $supply_intruders]
  puts "[llength $supply_intruders] supply nets have shapes below $lowest_free_layer in the halo [lrange $supply_intruders 0 9]"
  if {[llength $supply_intruders] > 0} {
    lappend failures "supply shapes below $lowest_free_layer in the halo: [lrange $supply_intruders 0 4]"
  }

  # rail: VDD_PFS reaches the sensor and its bump, and nothing else
  set rail [$block findNet VDD_PFS]
  if {$rail eq "NULL"} {
    error "no net VDD_PFS"
  }
  set rail_pins [lmap iterm [$rail getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  set sensor_rail [$sensor findITerm VDD_PFS]
  if {$sensor_rail eq "NULL"} {
    error "the sensor has no VDD_PFS pin"
  }
  puts "VDD_PFS connects [join $rail_pins {, }] and ports [join [lmap bterm [$rail getBTerms] {$bterm getName}] {, }]"
  if {$rail_pins ne [list "[$sensor getName]/VDD_PFS"]} {
    lappend failures "VDD_PFS connects [llength $rail_pins] instance pins, not only the sensor's"
  }
  if {[$sensor_rail getNet] ne $rail} {
    lappend failures "the sensor's VDD_PFS pin is on [[$sensor_rail getNet] getName]"
  }
  set bterms [$rail getBTerms]
  if {[llength $bterms] != 1} {
    lappend failures "VDD_PFS has [llength $bterms] ports, expected its one bump"
  } else {
    set bump_pins [[lindex $bterms 0] getBPins]
    set bump_layers [lsort -unique [concat {*}[lmap bpin $bump_pins {lmap box [$bpin getBoxes] {[$box getTechLayer] getName}}]]]
    puts "VDD_PFS bump: [llength $bump_pins] pins on $bump_layers"
    if {[llength $bump_pins] != 1 || $bump_layers ne "M9"} {
      lappend failures "VDD_PFS port has [llength $bump_pins] pins on $bump_layers, expected one bump on M9"
    }
  }

  # rail shapes: only on and above the free layer, and touching no other net
  set die [$block getDieArea]
  set rail_shapes [special_shapes $rail [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach mpin [[$sensor_rail getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [$sensor getLocation] origin_x origin_y
      lappend rail_shapes [list [[$box getTechLayer] getName] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
    }
  }
  set rail_layers [lsort -unique [lmap shape $rail_shapes {lindex $shape 0}]]
  puts "VDD_PFS has [llength $rail_shapes] shapes with the sensor's pin, on $rail_layers"
  foreach layer $rail_layers {
    if {$layer in $low_layers} {
      lappend failures "VDD_PFS has shapes on $layer"
    }
  }
  set rail_extent [list [tcl::mathfunc::min {*}[lmap shape $rail_shapes {lindex $shape 1}]] \
    [tcl::mathfunc::min {*}[lmap shape $rail_shapes {lindex $shape 2}]] \
    [tcl::mathfunc::max {*}[lmap shape $rail_shapes {lindex $shape 3}]] \
    [tcl::mathfunc::max {*}[lmap shape $rail_shapes {lindex $shape 4}]]]
  set touching {}
  foreach net [$block getNets] {
    if {$net eq $rail} {
      continue
    }
    if {[$net isSpecial]} {
      set shapes [special_shapes $net $rail_extent]
    } elseif {[$net getWire] ne "NULL"} {
      set shapes [wire_shapes [$net getWire]]
    } else {
      continue
    }
    foreach shape $shapes {
      if {[lindex $shape 0] ni $rail_layers} {
        continue
      }
      foreach rail_shape $rail_shapes {
        if {[lindex $rail_shape 0] eq [lindex $shape 0] && [overlaps [lrange $rail_shape 1 4] [lrange $shape 1 4]]} {
          lappend touching "[$net getName] ([lindex $shape 0])"
        }
      }
    }
  }
  set touching [lsort -unique $touching]
  puts "[llength $touching] other nets touch VDD_PFS [lrange $touching 0 9]"
  if {[llength $touching] > 0} {
    lappend failures "VDD_PFS touches [join [lrange $touching 0 4] {, }]"
  }

  if {[llength $failures] > 0} {
    error [join $failures "; "]
  }
} message]} {
  puts "CHECK FAIL $check: $message"
  exit 1
}
puts "CHECK PASS $check"
