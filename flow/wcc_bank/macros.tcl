# Bank SRAM placement

source $::env(SHARED_FLOW_DIR)/floorplan_util.tcl

# Find the SRAMs by master
set block [ord::get_db_block]
set quarters {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend quarters [list [$inst getName] $inst] }
    fakeram_256x64  { set mask_sram $inst }
    fakeram7_64x256 { set tag_sram $inst }
  }
}
set quarters [lmap entry [lsort -dictionary -index 0 $quarters] {lindex $entry 1}]
if {[llength $quarters] != 4 || ![info exists mask_sram] || ![info exists tag_sram]} {
  error "Bank SRAMs: expected four data quarters, a mask and a tag SRAM"
}

# Take the column positions from the core and the pocket width
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set pocket $::env(BANK_SRAM_POCKET)
set data_width [expr {[[[lindex $quarters 0] getMaster] getWidth] / double($dbu)}]
set data_height [expr {[[[lindex $quarters 0] getMaster] getHeight] / double($dbu)}]
set mask_height [expr {[[$mask_sram getMaster] getHeight] / double($dbu)}]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set column_a $left
set column_b [expr {$column_a + $data_width + $pocket}]
set column_c [expr {$column_b + $data_width + $pocket}]
set column_d [expr {$column_c + $data_width + $pocket}]

# Keep the upper SRAM one row below the core's top, because place_macro lifts each macro onto the pin tracks.
set upper [expr {$top - $row}]

# Mirror every SRAM so that its pin edge faces east, toward the logic and the ports
# The outer column stands full height, since nothing lies west of it.
place_sram [lindex $quarters 0] $column_a $bottom MY
place_sram [lindex $quarters 1] $column_a [expr {$upper - $data_height}] MY

# Stand the inner columns on the south edge
# The logic in each pocket then leaves north into one open band that runs from column A to the ports.
place_sram [lindex $quarters 2] $column_b $bottom MY
place_sram [lindex $quarters 3] $column_c $bottom MY
# Column D holds the tag SRAM over the narrower mask SRAM, with both pin edges on one line. A mask SRAM
# flush with the column's west edge left a pocket under the tag SRAM's east part that is closed to the
# north: cells there reached the band north of the tag SRAM around its east end, and their global routes
# ran three to four times their bounding box (run bank-chain-2).
set tag_width [expr {[[$tag_sram getMaster] getWidth] / double($dbu)}]
set mask_width [expr {[[$mask_sram getMaster] getWidth] / double($dbu)}]
set mask_left [expr {$column_d + $tag_width - $mask_width}]
place_sram $mask_sram $mask_left $bottom MY
place_sram $tag_sram $column_d [expr {$bottom + $mask_height + $row}] MY

# Keep ordinary logic out of the pockets behind the inner columns
# Cells there talk to the east side across the SRAMs and overflow global routing, while hold and repair buffers may still use a soft blockage.
set pocket_top [expr {$bottom + $data_height}]
foreach column [list $column_b $column_c $column_d] {
  set pocket_left [expr {$column - $pocket}]
  set blockage [odb::dbBlockage_create $block [expr {round($pocket_left * $dbu)}] [expr {round($bottom * $dbu)}] [expr {round($column * $dbu)}] [expr {round($pocket_top * $dbu)}]]
  $blockage setSoft
  puts [format "Soft blockage at %.2f to %.2f um, up to %.2f um" $pocket_left $column $pocket_top]
}

# Keep ordinary logic out of the corner west of the mask SRAM and under the tag SRAM, which has no pins and
# is reached only through the pocket in front of column C. The blockage is soft, because the rows there keep
# their end cells, which a hard blockage fails in the detailed placement's check.
set mask_placed [[$mask_sram getBBox] xMin]
set corner [odb::dbBlockage_create $block [expr {round($column_d * $dbu)}] [expr {round($bottom * $dbu)}] $mask_placed [expr {round(($bottom + $mask_height) * $dbu)}]]
$corner setSoft
puts [format "Soft blockage at %.2f to %.2f um, up to %.2f um" $column_d [expr {$mask_placed / double($dbu)}] [expr {$bottom + $mask_height}]]

