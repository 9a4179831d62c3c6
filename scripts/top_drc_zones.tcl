# Write the zones of the top in which scripts/drc_zones.py counts a detailed route's violations
#
# Usage: ZONES_DB=top.odb ZONES_FILE=zones.txt openroad -exit -no_splash scripts/top_drc_zones.tcl
#
# One zone a line, "name x0 y0 x1 y1" in um, in the order in which drc_zones.py tries them: every macro
# (the banks, the SRAMs and the sensor), the staging array (the bounding box of the staging lines'
# registers, the cells that staging_place.tcl lays out), the top region between the inner banks in three bands of equal height, the two channels
# and the two ends of the strip. The script stops if it does not find four banks and the staging lines.
read_db $::env(ZONES_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set height [expr {[$die yMax] / $units}]
set width [expr {[$die xMax] / $units}]
set zones {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [string map {. _ / _ [ _ ] _} [$inst getName]]
  lappend zones [format "%s %.2f %.2f %.2f %.2f" $name [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  if {[[$inst getMaster] getName] eq "wcc_bank"} {
    lappend banks [list [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]]
  }
}
if {[llength $banks] != 4} {
  error "top drc zones: expected 4 banks, found [llength $banks]"
}
set banks [lsort -real -index 0 $banks]

set lines 0
foreach inst [$block getInsts] {
  if {![regexp {^u_staging\.line_(addr|mask|index|next)\\\[} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {!$lines} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  incr lines
}
if {!$lines} {
  error "top drc zones: no staging line register found"
}
lappend zones [format "staging_array %.2f %.2f %.2f %.2f" [expr {$x0 / $units}] [expr {$y0 / $units}] \
  [expr {$x1 / $units}] [expr {$y1 / $units}]]

set region_x0 [lindex $banks 1 1]
set region_x1 [lindex $banks 2 0]
foreach {name from to} {region_south 0 1 region_middle 1 2 region_north 2 3} {
  lappend zones [format "%s %.2f %.2f %.2f %.2f" $name $region_x0 [expr {$from * $height / 3}] $region_x1 [expr {$to * $height / 3}]]
}
lappend zones [format "channel_west %.2f 0 %.2f %.2f" [lindex $banks 0 1] [lindex $banks 1 0] $height]
lappend zones [format "channel_east %.2f 0 %.2f %.2f" [lindex $banks 2 1] [lindex $banks 3 0] $height]
lappend zones [format "west_end 0 0 %.2f %.2f" [lindex $banks 0 0] $height]
lappend zones [format "east_end %.2f 0 %.2f %.2f" [lindex $banks 3 1] $width $height]

set file [open $::env(ZONES_FILE) w]
puts $file [join $zones \n]
close $file
puts "top drc zones: [llength $zones] zones, $lines staging line registers, written to $::env(ZONES_FILE)"
