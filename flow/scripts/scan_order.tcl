# Scan chain band order

# Order flops in a band west along its upper half and back east along its lower half
# Both ends of the chain then lie on the side where the scan ports are.
proc scan_band_order {flops bin_width} {
  set by_y [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_y] / 2}]
  set order {}
  foreach part [list [lrange $by_y $half end] [lrange $by_y 0 [expr {$half - 1}]]] direction {west east} {
    set bins [dict create]
    foreach flop $part {
      dict lappend bins [expr {[lindex $flop 0] / $bin_width}] $flop
    }
    set keys [lsort -integer [dict keys $bins]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set up 1
    foreach key $keys {
      set column [lsort -integer -index 1 [dict get $bins $key]]
      if {!$up} {
        set column [lreverse $column]
      }
      lappend order {*}$column
      set up [expr {!$up}]
    }
  }
  return $order
}
