# Bank routing blockages

# Close M1 to M5 over every bank's columns
# The top reads a copy of the bank's LEF without the M5 obstruction (flow/top.mk), because the global
# router takes a hard macro's M5 obstruction as a loss of about 45% of the M6 tracks above it, and M6 is
# the only east-west layer over the banks. So M5 is closed here with a routing blockage instead.
# The bank's own M1 to M4 obstruction stops 0.09 um above its south edge and 0.52 um below its north edge,
# and the core leaves 2.16 um of die below the banks and 1.66 um above them, with no rows. The global
# router took those strips for channels: on the global route of run top-route-7 it ran about 27,500 um of
# M2 and 21,000 um of M4 there, among them the channel stages' links across the inner banks, which then
# missed their slew limit on M2's resistance. M1 to M5 are therefore closed over the banks' columns for the
# die's full height, so that every east-west wire across a bank takes M6 or M7 as planned.
# M5 is closed over the x range of the bank's M4 obstruction for the full height. M1 to M4 are closed in the
# two strips outside the bank's own obstruction, ending 1 um short of the pin edge, so that no blockage
# abuts a bank pin; the bank's pins lie between its obstruction's south and north ends. A blockage that is
# already in the database is not added again, so that the global route stage can apply this file to a
# database laid out before it.
# On a die taller than the banks, the bands of rows above and below them stay open on every layer, for the
# outer banks' buses and their buffers. The blockages then reach the die edge only across a strip too
# narrow for a row beyond the macro halo, and otherwise stop at the bank's edge.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster wcc_bank]
if {$master eq "NULL"} {
  error "bank blockages: no wcc_bank master"
}

set template ""
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  switch -- [$layer getName] {
    M4 {
      set template [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    M5 {
      error "bank blockages: the bank master still has its M5 obstruction, so the top read the bank's own LEF"
    }
  }
}
if {$template eq ""} {
  error "bank blockages: the bank master has no M4 obstruction"
}
lassign $template x0 y0 x1 y1
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rowless_gap [expr {round($::env(TOP_BANK_ROW_HALO_Y) * [$block getDbUnitsPerMicron]) + $row_height}]
set pin_clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]

# Return 1 if the block already has a blockage on a layer with exactly this box.
proc bank_blockage_exists {block layer left bottom right top} {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] == $left && [$box yMin] == $bottom
        && [$box xMax] == $right && [$box yMax] == $top} {
      return 1
    }
  }
  return 0
}

set banks 0
set added 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  incr banks
  set box [$inst getBBox]
  set width [$master getWidth]
  switch -- [$inst getOrient] {
    R0 {
      set left [expr {[$box xMin] + $x0}]
      set right [expr {[$box xMin] + $x1}]
      set strip_left $left
      set strip_right [expr {$right - $pin_clearance}]
    }
    MY {
      set left [expr {[$box xMin] + $width - $x1}]
      set right [expr {[$box xMin] + $width - $x0}]
      set strip_left [expr {$left + $pin_clearance}]
      set strip_right $right
    }
    default {
      error "bank blockages: [$inst getName] is [$inst getOrient], only R0 and MY are handled"
    }
  }
  set south_end [expr {[$box yMin] - [$core yMin] < $rowless_gap ? [$die yMin] : [$box yMin]}]
  set north_end [expr {[$core yMax] - [$box yMax] < $rowless_gap ? [$die yMax] : [$box yMax]}]
  set boxes [list M5 $left $south_end $right $north_end]
  foreach layer_name {M1 M2 M3 M4} {
    lappend boxes $layer_name $strip_left $south_end $strip_right [expr {[$box yMin] + $y0}]
    lappend boxes $layer_name $strip_left [expr {[$box yMin] + $y1}] $strip_right $north_end
  }
  foreach {layer_name bottom_left bottom top_right top} $boxes {
    set layer [$tech findLayer $layer_name]
    if {![bank_blockage_exists $block $layer $bottom_left $bottom $top_right $top]} {
      odb::dbObstruction_create $block $layer $bottom_left $bottom $top_right $top
      incr added
    }
  }
}
if {$banks != 4} {
  error "bank blockages: $banks banks found, 4 expected"
}
puts [format "bank blockages: M5 closed over %d banks from %.3f to %.3f um and M1 to M4 in the strips beside them, %d blockages added" \
  $banks [expr {$south_end / double([$block getDbUnitsPerMicron])}] [expr {$north_end / double([$block getDbUnitsPerMicron])}] $added]
