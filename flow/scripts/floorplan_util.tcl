# Floorplan helpers

# List the bits of a port bus, lowest bit first
proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      return [list $name]
    }
    if {[string match "$bus\\\[*\\\]" $name] && [regexp {\[([0-9]+)\]$} $name -> bit]} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    error "bus_bits: no port $bus"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Interleave a data bus with its byte mask, byte 0 first
proc byte_lanes {data mask} {
  set data_bits [bus_bits $data]
  set mask_bits [bus_bits $mask]
  set lanes {}
  for {set byte 0} {$byte < [llength $mask_bits]} {incr byte} {
    lappend lanes {*}[lrange $data_bits [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    lappend lanes [lindex $mask_bits $byte]
  }
  return $lanes
}

# Spread ports over the tracks of one die edge, in list order from the far end of the span
proc place_edge_pins {ports side layer_name span_low span_high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]

  # Take the tracks inside the span
  if {$side in {east west}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set usable {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position >= $span_low && $position <= $span_high} {
      lappend usable $position
    }
  }
  set count [llength $ports]
  if {$count > [llength $usable]} {
    error "place_edge_pins: $count ports over [llength $usable] tracks of $layer_name"
  }
  set usable [lreverse $usable]

  # Place each port on its share of the tracks
  set step [expr {$count > 1 ? ([llength $usable] - 1) / double($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set position [lindex $usable [expr {round($index * $step)}]]
    switch $side {
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
    }
    if {$side in {east west}} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "Placed $count pins on $layer_name, $side edge, $span_low to $span_high um"
}

# Place one macro at a point in microns, snapped to the rows and sites
proc place_sram {inst x y orient} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  set snapped_x [expr {round($x / $site_width) * $site_width}]
  set snapped_y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $snapped_x $snapped_y] -orientation $orient
  puts [format "Placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $snapped_x $snapped_y $orient]
}
