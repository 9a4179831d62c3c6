# Staging row array

# Lay the staging buffer's 64 rows out as an array above the staging SRAMs and hold it through global placement
# Placed freely, every row's 116 registers spread over the whole top region (40 um mean distance from the
# row's centre in x and 45 um in y, run top-tall-3), because each bit's registers gather at that bit's read
# select. Each row has its own gated clock, so 128 clock trees and 64 read selects spanned the region, and
# the first detailed pass left most of its violations there (run top-tall-1). In the array a row's registers
# and clock gates share a strip of rows, and each bit keeps one column, so a row's clock and read select run
# along its strip and a bit's load and read select down its column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the inner banks and the staging SRAMs
set inner {}
set sram_top 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "wcc_bank"} {
    lappend inner [list [[$inst getBBox] xMin] $inst]
  } elseif {$master eq "fakeram7_64x256"} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set inner [lmap entry [lrange [lsort -integer -index 0 $inner] 1 2] {lindex $entry 1}]
if {[llength $inner] != 2 || $sram_top == 0} {
  error "staging array: expected the inner banks and the staging SRAMs"
}
set lane [expr {round($::env(TOP_STAGING_LANE) * $dbu)}]
set array_x0 [expr {[[[lindex $inner 0] getBBox] xMax] + $lane}]
set array_x1 [expr {[[[lindex $inner 1] getBBox] xMin] - $lane}]
set array_y0 [expr {$sram_top + round($::env(TOP_STAGING_GAP) * $dbu)}]

# take the rows that span the array, from its south edge up
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $array_x0 && [$box xMax] >= $array_x1 && [$box yMin] >= $array_y0} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 -unique $rows]
set lines 64
set strip $::env(TOP_STAGING_STRIP)
if {[llength $rows] < $lines * $strip} {
  error "staging array: [llength $rows] rows above the staging SRAMs, [expr {$lines * $strip}] needed"
}
set site [[[lindex $rows 0 1] getSite] getWidth]

# order each row's registers by field and bit
# The fields are packed per row, so bit b of field F in row r is register F[r * width + b].
set widths {addr 42 mask 64 index 4 next 6}
set bits_per_row 0
foreach {field width} $widths {
  incr bits_per_row $width
}
set per_line [expr {int(ceil(double($bits_per_row) / $strip))}]
set pitch [expr {(($array_x1 - $array_x0) / $per_line) / $site * $site}]
array unset slot
set column 0
foreach {field width} $widths {
  for {set bit 0} {$bit < $width} {incr bit} {
    set slot($field,$bit) $column
    incr column
  }
}

# place a cell at a column of a row's strip
proc staging_put {inst rows strip line column per_line x0 pitch offset} {
  set sub [expr {$column / $per_line}]
  set row [lindex $rows [expr {$line * $strip + $sub} ] 1]
  set site [[$row getSite] getWidth]
  set row_x0 [[$row getBBox] xMin]
  set x [expr {$x0 + ($column % $per_line) * $pitch + $offset}]
  set x [expr {$row_x0 + ($x - $row_x0) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# center the columns between the inner banks
# The pitch is floored to the site, and the last column's registers end one register's width past its start,
# so an array that starts at the west lane leaves the east lane wider: 12.6 um at bank 2's pin edge against
# 6.9 um at bank 1's in run top-tall-8, whose first detailed pass left 4,288 markers along bank 1's pin edge
# and 30 along bank 2's (run top-route-14). The spare width is split between the two lanes.
array set width_of $widths
set reg_width 0
foreach inst [$block getInsts] {
  if {[regexp {^u_staging\.line_(addr|mask|index|next)\\\[(\d+)\\\]} [$inst getName]]} {
    set reg_width [expr {max($reg_width, [[$inst getMaster] getWidth])}]
  }
}
if {$reg_width == 0} {
  error "staging array: no staging register found"
}
set spare [expr {($array_x1 - $array_x0) - (($per_line - 1) * $pitch + $reg_width)}]
if {$spare < 0} {
  error "staging array: the columns do not fit between the lanes"
}
set array_x0 [expr {$array_x0 + ($spare / 2) / $site * $site}]

# place the registers
set placed 0
foreach inst [$block getInsts] {
  if {![regexp {^u_staging\.line_(addr|mask|index|next)\\\[(\d+)\\\]} [$inst getName] -> field index]} {
    continue
  }
  set line [expr {$index / $width_of($field)}]
  set bit [expr {$index % $width_of($field)}]
  staging_put $inst $rows $strip $line $slot($field,$bit) $per_line $array_x0 $pitch 0
  incr placed
}
if {$placed != $lines * $bits_per_row} {
  error "staging array: placed $placed registers, expected [expr {$lines * $bits_per_row}]"
}

# put each row's clock gates and read select register near the middle of its strip, in the gaps after the registers
# Stacked in one column for all 64 lines, they drew the clock tree's leaves and the read selects into a
# 5 um column, which held 1,871 markers of the first detailed pass (run top-route-14). Each line now takes
# one of four columns about the middle, in turn, so that column carries a quarter of them.
set middle [expr {$per_line / 2}]
set gap [expr {round(1.5 * $dbu) / $site * $site}]
set controls 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_staging\.g_row\\\[(\d+)\\\]\.u_row_gate\.} $name -> line]} {
    set column [expr {$middle}]
  } elseif {[regexp {^u_staging\.g_row\\\[(\d+)\\\]\.u_next_gate\.} $name -> line]} {
    set column [expr {$per_line * ($strip - 1) + $middle}]
  } elseif {[regexp {^u_staging\.read_row\\\[(\d+)\\\]} $name -> line]} {
    set column [expr {$per_line + $middle}]
  } else {
    continue
  }
  set column [expr {$column + $line % 4 - 2}]
  staging_put $inst $rows $strip $line $column $per_line $array_x0 $pitch $gap
  incr controls
}
puts [format "staging array: %d registers and %d row controls in %d rows of %d strips, x %.3f to %.3f um, y from %.3f um, column pitch %.3f um" \
  $placed $controls [expr {$lines * $strip}] $lines [expr {$array_x0 / double($dbu)}] [expr {$array_x1 / double($dbu)}] \
  [expr {[lindex $rows 0 0] / double($dbu)}] [expr {$pitch / double($dbu)}]]
