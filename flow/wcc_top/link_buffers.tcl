# Link drivers

# Drive every link between a channel stage and the top region with a strong buffer beside its driver
# Each link crosses an inner bank, about 190 um of wire, and a channel flop cannot drive that. Left to
# slew repair, each link got about four buffers along the wire, over the bank, where no rows are. One
# buffer beside the driver, in the channel or in the top region, drives the whole wire.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TOP_LINK_BUFFER)]
if {$master eq "NULL"} {
  error "link buffers: no master $::env(TOP_LINK_BUFFER)"
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcc_bank"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 4} {
  error "link buffers: expected 4 banks, found [llength $banks]"
}

# Remove the buffers that global placement's repair left over the banks
# remove_buffers strips every buffer of the design when it is given no name, so it runs only with names.
set stray {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach bank $banks {
    set bank_box [$bank getBBox]
    if {$x > [$bank_box xMin] && $x < [$bank_box xMax] && $y > [$bank_box yMin] && $y < [$bank_box yMax]} {
      lappend stray [$inst getName]
      break
    }
  }
}
if {[llength $stray] > 0} {
  remove_buffers {*}$stray
}
puts "link buffers: [llength $stray] buffers removed from over the banks"

set inserted 0
foreach {stage inner} {u_channel0 1 u_channel3 2} {
  set inner_box [[lindex $banks $inner] getBBox]

  # find the stage's nets that cross the inner bank
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match "${stage}.*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    set driver ""
    set west 0
    set east 0
    set pins 0
    foreach iterm [$net getITerms] {
      incr pins
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < [$inner_box xMin]} {
        set west 1
      } elseif {$x > [$inner_box xMax]} {
        set east 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {!$west || !$east || $driver eq "" || [llength [$net getBTerms]] > 0 || $pins > 9} {
      continue
    }

    # split the net behind its driver
    set driver_inst [$driver getInst]
    # name the driver's side uniquely, since a net that reaches both channels is split twice
    set input_name "${name}_link"
    if {[$block findNet $input_name] ne "NULL"} {
      set input_name "${name}_link_$inserted"
    }
    set input [odb::dbNet_create $block $input_name]
    set buffer [odb::dbInst_create $block $master "link_buffer_$inserted"]
    $driver disconnect
    $driver connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set box [$driver_inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr inserted
    incr count
  }
  puts "link buffers: $count links of $stage across bank $inner driven by $::env(TOP_LINK_BUFFER)"
}
if {$inserted == 0} {
  error "link buffers: no link found"
}
global_connect
