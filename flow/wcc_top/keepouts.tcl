# Sensor keep-outs

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Return a length in database units.
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# find the sensor and its signal pins
set sensor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "power_fail_sensor"} {
    set sensor $inst
  }
}
if {$sensor eq ""} {
  error "no power_fail_sensor instance"
}
set box [$sensor getBBox]
set pin_low [$box yMax]
set pin_high [$box yMin]
set pin_east [$box xMin]
foreach iterm [$sensor getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$iterm getBBox]
  set pin_low [expr {min($pin_low, [$pin_box yMin])}]
  set pin_high [expr {max($pin_high, [$pin_box yMax])}]
  set pin_east [expr {max($pin_east, [$pin_box xMax])}]
}

# halo around the sensor
set halo [to_dbu 4.0]
set x0 [expr {[$box xMin] - $halo}]
set y0 [expr {[$box yMin] - $halo}]
set x1 [expr {[$box xMax] + $halo}]
set y1 [expr {[$box yMax] + $halo}]

# Keep every row and cell out of the halo. The row cutter in tapcell reads the instance's own halo.
odb::dbBox_create $sensor $halo $halo $halo $halo
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
puts [format "sensor halo %.3f %.3f %.3f %.3f um" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# Block M1 to M7 over the halo and the sensor. On M4 and M5 a dead-end corridor runs from the
# west side of the halo to the signal pins and stops there.
set margin [to_dbu 0.5]
set corridor_low [expr {$pin_low - $margin}]
set corridor_high [expr {$pin_high + $margin}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  if {$layer_name in {M4 M5}} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $corridor_low
    odb::dbObstruction_create $block $layer $x0 $corridor_high $x1 $y1
    odb::dbObstruction_create $block $layer $pin_east $corridor_low $x1 $corridor_high
  } else {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}
puts [format "sensor pin corridor on M4 and M5 from %.3f to %.3f um" \
  [expr {$corridor_low / double($dbu)}] [expr {$corridor_high / double($dbu)}]]

# close M5 over the banks
source [file join [file dirname [info script]] bank_obstructions.tcl]
