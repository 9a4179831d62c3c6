# Top bumps and sensor supply

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# find the sensor
set sensor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "power_fail_sensor"} {
    set sensor $inst
  }
}
set sensor_box [$sensor getBBox]

# Remove the obstruction that kept the core M8 straps off the sensor's VDD_PFS pin.
set m8 [$tech findLayer M8]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m8 && [$box xMin] < [$sensor_box xMax] && [$box xMax] > [$sensor_box xMin]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Return a box in database units around a center given in um.
proc box_around {x y width height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $height / 2) * $dbu)}] \
    [expr {round(($x + $width / 2) * $dbu)}] [expr {round(($y + $height / 2) * $dbu)}]]
}

# Add a bump pad on M9 to a supply net, as a wire and as a pin of the block.
proc add_bump {net x y} {
  set block [ord::get_db_block]
  set m9 [[[ord::get_db] getTech] findLayer M9]
  set pad [box_around $x $y 16.0 16.0]
  set swire [lindex [$net getSWires] 0]
  if {$swire eq "NULL" || $swire eq ""} {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $swire $m9 {*}$pad STRIPE
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m9 {*}$pad
  $bpin setPlacementStatus FIRM
  return $pad
}

# Core bumps sit on the M9 straps, every 50 um up the die while the 16 um pad stays on it. VDD and VSS
# are staggered by 25 um in x and y, so that each net repeats every 50 um and no two pads are closer
# than 35 um.
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set m9 [$tech findLayer M9]
set bumps 0
foreach net [list $vdd $vss] first_row {25.0 50.0} {
  set columns {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
        lappend columns [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
      }
    }
  }
  foreach x [lsort -real -unique $columns] {
    for {set y $first_row} {$y + 8.0 <= $die_y1} {set y [expr {$y + 50.0}]} {
      add_bump $net $x $y
      incr bumps
    }
  }
}
puts "$bumps core bumps"

# Join the sensor's ground bar to the VSS strap on its axis, which the grid stops at the sensor's halo.
set ground_bar {}
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getName] eq "VSS"} {
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set ground_bar [list [expr {[$shape xMin] + [lindex [$sensor getLocation] 0]}] \
      [expr {([$shape yMin] + [$shape yMax]) / 2 + [lindex [$sensor getLocation] 1]}] \
      [expr {[$shape xMax] + [lindex [$sensor getLocation] 0]}]]
  }
}
lassign $ground_bar bar_x0 bar_y bar_x1
set strap ""
foreach sbox [concat {*}[lmap swire [$vss getSWires] {$swire getWires}]] {
  if {![$sbox isVia] && [$sbox getTechLayer] eq $m8 && [$sbox yMin] < $bar_y && [$sbox yMax] > $bar_y
      && [$sbox xMax] < $bar_x0 && ($strap eq "" || [$sbox xMax] > [$strap xMax])} {
    set strap $sbox
  }
}
if {$strap eq ""} {
  error "no VSS strap on M8 runs toward the sensor's ground bar"
}
odb::dbSBox_create [lindex [$vss getSWires] 0] $m8 [$strap xMax] [$strap yMin] $bar_x1 [$strap yMax] STRIPE
puts [format "sensor ground joined to the VSS strap at y %.3f um" [expr {($bar_y) / double($dbu)}]]

# Sensor bump. Its pad covers the VDD_PFS bars of the sensor's M8 pin and drops onto them through
# V8 arrays, so VDD_PFS touches no other layer and no core strap.
set pfs [$block findNet VDD_PFS]
$pfs setSpecial
$pfs setSigType POWER
set origin [$sensor getLocation]
if {[$sensor getOrient] ne "R0"} {
  error "the sensor bump expects the sensor in R0"
}
set bars {}
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getName] ne "VDD_PFS"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend bars [list [expr {[$shape xMin] + [lindex $origin 0]}] [expr {[$shape yMin] + [lindex $origin 1]}] \
        [expr {[$shape xMax] + [lindex $origin 0]}] [expr {[$shape yMax] + [lindex $origin 1]}]]
    }
  }
}
set bars_y0 [tcl::mathfunc::min {*}[lmap bar $bars {lindex $bar 1}]]
set bars_y1 [tcl::mathfunc::max {*}[lmap bar $bars {lindex $bar 3}]]
set pad_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set pad_y [expr {($bars_y0 + $bars_y1) / 2.0 / $dbu}]
set pad [add_bump $pfs $pad_x $pad_y]

# V8 arrays at a cut pitch of 0.114 um, where each bar lies under the pad
set v8 [$tech findLayer V8]
set cut [expr {round(0.040 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set swire [lindex [$pfs getSWires] 0]
foreach bar $bars {
  set x0 [expr {max([lindex $bar 0], [lindex $pad 0])}]
  set x1 [expr {min([lindex $bar 2], [lindex $pad 2])}]
  set y0 [lindex $bar 1]
  set y1 [lindex $bar 3]
  set columns [expr {($x1 - $x0 - $cut) / $cut_pitch + 1}]
  set rows [expr {($y1 - $y0 - $cut) / $cut_pitch + 1}]
  set name [format "pfs_v8_%dx%d" $columns $rows]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
    set params [odb::dbViaParams]
    $params setCutLayer $v8
    $params setBottomLayer $m8
    $params setTopLayer $m9
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$cut_pitch - $cut}]
    $params setYCutSpacing [expr {$cut_pitch - $cut}]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}
puts [format "VDD_PFS bump at %.3f %.3f um over %d bars" $pad_x $pad_y [llength $bars]]

# Stop the flow on any supply net that is not in one piece.
foreach net_name {VDD VSS VDD_PFS} {
  check_power_grid -net $net_name
}
