# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

# Return the instances of a master, sorted by name.
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Place one macro and lock it.
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "%-32s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# find the macros
set banks [instances_of $block wcc_bank]
set wear_srams [instances_of $block fakeram7_256x32]
set staging_srams [instances_of $block fakeram7_64x256]
set sensor [lindex [instances_of $block power_fail_sensor] 0]
if {[llength $banks] != 4 || [llength $wear_srams] != 4 || [llength $staging_srams] != 2 || $sensor eq ""} {
  error "expected 4 banks, 4 wear SRAMs, 2 staging SRAMs and the sensor"
}

# Lay the banks in a row from both ends, a channel apart, and leave the top region between the pairs.
# Banks 2 and 3 are mirrored about the y axis, so that every bank's pin edge faces the center.
set west_strip $::env(TOP_WEST_STRIP)
set east_end $::env(TOP_EAST_END)
set channel $::env(TOP_CHANNEL)
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_x [list \
  $west_strip \
  [expr {$west_strip + $bank_width + $channel}] \
  [expr {$die_x1 - $east_end - 2 * $bank_width - $channel}] \
  [expr {$die_x1 - $east_end - $bank_width}]]
set bank_orientation {R0 R0 MY MY}

# Center the banks vertically on a multiple of 2.16 um above the core's south edge, which keeps them on
# the rows (0.27 um) and their M4 pins on the top's M4 tracks (0.048 um). At the default die height the
# banks fill the core.
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_step 2.16
set bank_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $bank_height) / 2 / $bank_step + 1e-6) * $bank_step}]
foreach inst $banks x $bank_x orientation $bank_orientation {
  put $inst $x $bank_y $orientation
}

# top region between bank 1 and bank 2
set top_x0 [expr {[[[lindex $banks 1] getBBox] xMax] / double($dbu)}]
set top_x1 [expr {[[[lindex $banks 2] getBBox] xMin] / double($dbu)}]
puts [format "top region %.3f to %.3f um, %.3f wide" $top_x0 $top_x1 [expr {$top_x1 - $top_x0}]]

# Put the SRAMs at the north and south ends of the top region, beside its east and west edges, a pin
# lane away from the inner banks, and leave the region's middle columns open on every layer. The bank pins
# run the full height of both edges, and about 5,400 nets cross the region's middle from east to west.
# With both SRAM rows in the middle columns (10 um between the staging SRAMs, 12 and 16 um between the
# wear SRAMs), the nets of the bank pins beside them had only M6 over the SRAMs, and global routing kept
# over 20,000 tracks of overflow there (runs top-route-2 and 4). Each lane carries the turns of the
# roughly 500 bank pins beside an SRAM on M3 and M5, about 510 tracks at 14 um.
set lane $::env(TOP_SRAM_LANE)
set staging_master [[lindex $staging_srams 0] getMaster]
set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
put [lindex $staging_srams 0] [expr {$top_x0 + $lane}] $core_y0 MY
put [lindex $staging_srams 1] [expr {$top_x1 - $lane - $staging_width}] $core_y0 R0

# Lay the wear SRAMs two on each side with their pins toward the center. The SRAM beside each lane
# faces the back of the other one across a gap for its logic.
set wear_gap 12.0
set wear_master [[lindex $wear_srams 0] getMaster]
set wear_width [expr {[$wear_master getWidth] / double($dbu)}]
set wear_height [expr {[$wear_master getHeight] / double($dbu)}]
set track_grid 0.048
set wear_y [expr {floor(($core_y1 - $wear_height) / $track_grid) * $track_grid}]
set west_outer [expr {$top_x0 + $lane}]
set east_outer [expr {$top_x1 - $lane - $wear_width}]
put [lindex $wear_srams 0] $west_outer $wear_y MY
put [lindex $wear_srams 1] [expr {$west_outer + $wear_width + $wear_gap}] $wear_y MY
put [lindex $wear_srams 2] [expr {$east_outer - $wear_width - $wear_gap}] $wear_y R0
put [lindex $wear_srams 3] $east_outer $wear_y R0

# Center the sensor in the east end. Its ground pin goes under a VSS strap of the M8 grid in pdn.tcl,
# whose straps repeat every 10.8 um with VDD 2.7 um and VSS 8.1 um above the banks' south edge.
set sensor_master [$sensor getMaster]
set sensor_width [expr {[$sensor_master getWidth] / double($dbu)}]
set sensor_x [expr {$die_x1 - $east_end / 2.0 - $sensor_width / 2}]
set strap_pitch 10.8
set strap_row [expr {round((($core_y0 + $core_y1) / 2 - $bank_y) / $strap_pitch)}]
set vss_strap_y [expr {$bank_y + 8.1 + $strap_row * $strap_pitch}]
set sensor_ground_pin_center 3.5
set sensor_y [expr {$vss_strap_y - $sensor_ground_pin_center}]

# Snap the sensor to the 0.048 um grid of the M4 and M5 tracks, on which its signal pins then sit.
# Off that grid, its M5 pins had no access point (DRT-0073).
set sensor_x [expr {round($sensor_x / $track_grid) * $track_grid}]
set sensor_y [expr {round($sensor_y / $track_grid) * $track_grid}]
put $sensor $sensor_x $sensor_y R0

# Keep the top's logic out of the strip ends named in TOP_BLOCKED_ENDS
# In an earlier placement, 510 of the top's registers spilled into the east end and lengthened the staging
# read by hundreds of ps. A soft blockage steers global placement only, and still admits repair and clock
# buffers; the clock trunk hook removes it before the tree is built.
set core_box [$block getCoreArea]
foreach end $::env(TOP_BLOCKED_ENDS) {
  switch -- $end {
    west {
      set x0 [$core_box xMin]
      set x1 [[[lindex $banks 0] getBBox] xMin]
    }
    east {
      set x0 [[[lindex $banks 3] getBBox] xMax]
      set x1 [$core_box xMax]
    }
    default {
      error "unknown strip end $end in TOP_BLOCKED_ENDS"
    }
  }
  set blockage [odb::dbBlockage_create $block $x0 [$core_box yMin] $x1 [$core_box yMax]]
  $blockage setSoft
  puts "soft blockage over the $end end"
}
