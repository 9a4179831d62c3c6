# Cells over the banks

# Move every standard cell that lies over a bank to the nearest rows east or west of it, at its own height
# Repair puts buffers along the links that cross an inner bank, and the banks have no rows. Left there,
# they cost detailed placement a search over hundreds of microns for each of them.
# On a die taller than the banks, a cell in the rows above or below a bank stays where it is. A cell over a
# bank still goes east or west and not to those rows, because buffers of a link across a bank that were
# moved north or south made the link zigzag between the rows above the banks and the channels.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcc_bank"} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 4} {
  error "bank evacuation: expected 4 banks, found [llength $banks]"
}
set halo [expr {round($::env(TOP_BANK_ROW_HALO) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(TOP_BANK_ROW_HALO_Y) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach bank $banks {
    if {$center > [$bank xMin] - $halo && $center < [$bank xMax] + $halo
        && $middle > [$bank yMin] - $halo_y && $middle < [$bank yMax] + $halo_y} {
      set west [expr {[$bank xMin] - $halo - [$master getWidth]}]
      set east [expr {[$bank xMax] + $halo}]
      if {$center - $west < $east - $center} {
        $inst setLocation $west [$box yMin]
      } else {
        $inst setLocation $east [$box yMin]
      }
      incr moved
      break
    }
  }
}
puts "bank evacuation: $moved cells moved off the banks"
