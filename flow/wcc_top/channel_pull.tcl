# Channel stage pull and scan stitch

# Pull each outer bank's channel stage into its channel
# The timing-driven placer put the west stage's whole response half and half of its evict half in the
# top region, 190 um from the rest of the stage (run top-place-5), and the stage's clock gates then fed
# registers on both sides of bank 1. A fence in global placement diverged (GPL-0305), and moving only
# the stray cells at their own height left bands of the channel too full to legalize (DPL-0036). So every
# cell of the stage is laid out again in the channel's rows, evenly and in the order of its height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcc_bank"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 4} {
  error "channel pull: expected 4 banks, found [llength $banks]"
}

foreach {stage west east} {u_channel0 0 1 u_channel3 2 3} {
  set channel_x0 [[[lindex $banks $west] getBBox] xMax]
  set channel_x1 [[[lindex $banks $east] getBBox] xMin]

  # find the channel's rows
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }
  if {[llength $rows] == 0} {
    error "channel pull: no rows between banks $west and $east"
  }
  set rows [lsort -integer -index 0 $rows]

  # gather the stage by height
  set members {}
  set outside 0
  foreach inst [$block getInsts] {
    if {[string match "${stage}.*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend members [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
      if {[$box xMin] < [lindex $rows 0 1] || [$box xMax] > [lindex $rows 0 2]} {
        incr outside
      }
    }
  }
  if {[llength $members] == 0} {
    error "channel pull: no cells of $stage"
  }
  set members [lsort -integer -index 0 $members]

  # lay the stage out row by row, side by side from the row's west end
  set count [llength $members]
  set row_count [llength $rows]
  set cursor {}
  foreach row $rows {
    lappend cursor [lindex $row 1]
  }
  set index 0
  foreach member $members {
    set inst [lindex $member 1]
    set width [[$inst getMaster] getWidth]
    set row_index [expr {$index * $row_count / $count}]
    lassign [lindex $rows $row_index] row_y row_x0 row_x1
    set x [lindex $cursor $row_index]
    if {$x + $width > $row_x1} {
      set x [expr {$row_x1 - $width}]
    }
    $inst setLocation $x $row_y
    lset cursor $row_index [expr {$x + $width}]
    incr index
  }
  puts [format "channel pull: %d cells of %s laid out in %d rows from x %.3f to %.3f um, %d of them from outside" \
    $count $stage $row_count [expr {[lindex $rows 0 1] / double($dbu)}] [expr {[lindex $rows 0 2] / double($dbu)}] $outside]
}

source $::env(SHARED_FLOW_DIR)/scan_stitch.tcl
