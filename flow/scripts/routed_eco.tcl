# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set step $::env(ECO_STEP)
set edits_file $::env(RESULTS_DIR)/$::env(ECO_NAME)_edits.tcl
set guides_file $::env(RESULTS_DIR)/$::env(ECO_NAME).guide

# Print slack, electrical misses and the cell count
proc report_eco {stage} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr cells
    }
  }
  set hold [format "hold %.1f ps at fast, %.1f ps at slow" \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
  if {"typical" in $::env(CORNERS)} {
    append hold [format ", %.1f ps at typical" [sta::worst_slack -min -scene typical]]
  }
  puts [format "Routed ECO, %s: setup %.1f ps at slow (TNS %.0f ps), %s" $stage \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max] $hold]
  puts [format "Routed ECO, %s: %d setup and %d hold endpoints miss, %d slew and %d capacitance misses, %d cells" \
    $stage [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $cells]
}

# Time a written stage on its own extraction, and stop
if {$step eq "check"} {
  read_spef $::env(ECO_CHECK_SPEF)
  report_eco "$::env(ECO_INPUT) as extracted"
  report_checks -path_delay max -scene slow -format end -group_path_count 5
  report_checks -path_delay min -scene fast -format end -group_path_count 5
  exit
}

# Note every cell's master, place and pin nets
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Strip the threshold voltage from a master name
# The kit draws its flavours of a cell alike, so a swap between them keeps the wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# Return the corner box of a net's routed wire, or of its pins, in database units
proc wire_box {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set box {}
  # 4 and 5 are the decoder's points, 12 its end
  while {[set op [$decoder next]] != 12} {
    if {$op == 4 || $op == 5} {
      lassign [$decoder getPoint] x y
      set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] \
        [expr {min([lindex $box 1], $y)}] [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
    }
  }
  return $box
}
proc pin_box {net} {
  set box {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set b [$term getBBox]
    set box [expr {$box eq "" ? [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] : \
      [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
        [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]}]
  }
  return $box
}

# Return the nets to route afresh: clock nets whose wire strays more than ECO_REROUTE_CLOCK_DETOUR um outside
# their pins' box, and the signal nets in the violations of ECO_INPUT_DRC, the input's route report in the
# reports folder.
# In run bank-chain-5 the detailed route took the clock root's net (clknet_0_clk, pins within 37 um of each
# other) 42 um outside its pins' box, to 36.6 fF against 10.6 fF on the tree's estimate, which put one half
# of the tree about 60 ps late at FF and 5,031 endpoints out of hold by up to 104 ps. Its route also ended on
# two shorts of one net at the tag SRAM's pin edge.
proc reroute_nets {block} {
  set names {}
  if {[env_var_exists_and_non_empty ECO_REROUTE_CLOCK_DETOUR]} {
    set limit [expr {$::env(ECO_REROUTE_CLOCK_DETOUR) * [$block getDbUnitsPerMicron]}]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
      }
      set wire [wire_box $net]
      set pins [pin_box $net]
      if {$wire eq "" || $pins eq ""} {
        continue
      }
      set outside [expr {max([lindex $pins 0] - [lindex $wire 0], [lindex $pins 1] - [lindex $wire 1], \
        [lindex $wire 2] - [lindex $pins 2], [lindex $wire 3] - [lindex $pins 3])}]
      if {$outside > $limit} {
        puts [format "Routed ECO: clock net %s strays %.1f um outside its pins' box, routed afresh" [$net getName] \
          [expr {$outside / double([$block getDbUnitsPerMicron])}]]
        lappend names [$net getName]
      }
    }
  }
  if {[env_var_exists_and_non_empty ECO_INPUT_DRC]} {
    set report [open [file join $::env(REPORTS_DIR) $::env(ECO_INPUT_DRC)]]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && $name ni $names} {
        puts "Routed ECO: net $name is in a violation of $::env(ECO_INPUT_DRC), routed afresh"
        lappend names $name
      }
    }
    close $report
  }
  return $names
}

remove_fillers
set before [cell_state $block]
puts "Routed ECO: [dict size $before] cells in $::env(ECO_INPUT)"

# Write a copy of a SPEF without some nets, which then keep their global route estimate
proc spef_without {source target net_names} {
  set in [open $source r]
  set out [open $target w]
  set skipped {}
  set skip 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^\*D_NET (\S+)} $line -> key] && ([dict exists $skipped $key] || $key in $net_names)} {
      set skip 1
      continue
    }
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name] && $name in $net_names} {
      dict set skipped $key $name
    }
    puts $out $line
  }
  close $in
  close $out
  return [dict size $skipped]
}

# Print the clock arrival and slew at a moved clock pin, and the worst slack of the paths to and from its
# cell that start or end elsewhere
proc report_clock_pin {stage pin_name} {
  set pin [get_pins $pin_name]
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set starts {}
  foreach clock_pin [all_registers -clock_pins] {
    if {![string match $inst_name/* [get_full_name $clock_pin]]} {
      lappend starts $clock_pin
    }
  }
  set ends [all_outputs]
  foreach data_pin [all_registers -data_pins] {
    if {![string match $inst_name/* [get_full_name $data_pin]]} {
      lappend ends $data_pin
    }
  }
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  # Read each slack at once, because the next search frees the path ends of the one before.
  set into [expr {[[lindex [find_timing_paths -path_delay max -scene slow -from $starts -to $inputs] 0] slack] * 1e12}]
  set out_of [expr {[[lindex [find_timing_paths -path_delay min -scene fast -from $pin -to $ends] 0] slack] * 1e12}]
  puts [format "Routed ECO, %s: %s arrives at %.1f ps late and %.1f ps early, with a slew of %.1f ps" \
    $stage $pin_name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_property $pin slew_max_rise]]
  puts [format "Routed ECO, %s: setup into %s from elsewhere %.1f ps at slow, hold out of it %.1f ps at fast" \
    $stage $inst_name $into $out_of]
}

# Return the nets with a pin over the slew or capacitance limit
proc missing_nets {} {
  set missing {}
  foreach line [split [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators; \
                       sta::redirect_string_end] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
      set pattern [string map {[ \\[ ] \\]} $pin_name]
      set pin [get_pins -quiet $pattern]
      if {![llength $pin]} {
        set pin [get_ports $pattern]
      }
      set net [get_nets -of_objects $pin]
      dict set missing [get_full_name $net] $net
    }
  }
  return [dict values $missing]
}

# Repair in a session of its own, and write the edits and guides for the route session
# The global router leaves every net that has wires alone, and the repair builds its buffer trees and prices
# its new nets on global routes, so this session works on the block with its wires taken up in memory.
if {$step eq "repair"} {
  set rerouted [reroute_nets $block]

  # Take up every signal wire
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Move clock pins to an earlier net of the tree
  # Each entry names a clock pin and the tree buffer whose output net takes it, or "parent" for the net at
  # the input of the buffer that drives the pin now, since the tree's buffer names change with each tree.
  # The sign-off parasitics of both nets no longer fit, so those nets keep their global route estimate.
  # The nets routed afresh keep their global route estimate, as do the nets of a moved clock pin.
  set moved_nets $rerouted
  foreach {pin_name driver_name} [env_var_or_empty ECO_CLOCK_MOVES] {
    lassign [split $pin_name /] inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    if {$driver_name eq "parent"} {
      set driver_name [[[[$iterm getNet] getFirstOutput] getInst] getName]
      set new_net [[[$block findInst $driver_name] findITerm A] getNet]
    } else {
      set new_net [[[$block findInst $driver_name] findITerm Y] getNet]
    }
    lappend moved_nets [[$iterm getNet] getName] [$new_net getName]
    puts "Routed ECO: $pin_name moves from [[$iterm getNet] getName] to [$new_net getName]"
    $iterm disconnect
    $iterm connect $new_net
  }

  # Drive each output port through a buffer
  # Sign-off wants a buffer at each port that switches. The scan stitch ends each chain on its scan_out port,
  # and in run bank-chain-6 the four ports were driven straight by the chains' last flip-flops; so every output
  # port whose driver is not a buffer gets one of ECO_PORT_BUFFER beside its pin, named after the round. The
  # buffers go in before the global route, since the global router's incremental mode does not know nets made
  # after it has run (a segmentation fault in the legalization of run bank-chain-6's first round 2).
  if {[env_var_exists_and_non_empty ECO_PORT_BUFFER]} {
    set port_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
    set port_buffers 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      regsub -all {[\[\]]} [$bterm getName] {_} base
      set buffer [odb::dbInst_create $block $port_master "${base}_$::env(ECO_NAME)_port_buffer"]
      set inner [odb::dbNet_create $block "${base}_$::env(ECO_NAME)_port_driver"]
      puts "Routed ECO: [$bterm getName] is driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), buffered"
      $driver disconnect
      $driver connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
      set box [$bterm getBBox]
      set core [$block getCoreArea]
      $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$port_master getWidth], [$box xMin]))}] \
        [expr {max([$core yMin], min([$core yMax] - [$port_master getHeight], [$box yMin]))}]
      $buffer setPlacementStatus PLACED
      incr port_buffers
    }
    puts "Routed ECO: $port_buffers output ports buffered"
  }

  # Route the block globally
  source_step_tcl PRE GLOBAL_ROUTE
  log_cmd global_route -congestion_iterations 30 -verbose

  # Price every net on its global route, then the routed nets on the layout's parasitics
  # The repair prices each net that it makes or splits on an incremental global route of that net, so a
  # buffer is judged with the wire it drives. Every other net keeps the parasitics of its routed wires.
  log_cmd estimate_parasitics -global_routing
  foreach {corner file} {slow SS.spef fast FF.spef typical TT.spef} {
    if {$corner ni $::env(CORNERS)} {
      continue
    }
    set spef [file join $::env(ECO_SPEF_DIR) $file]
    if {[llength $moved_nets]} {
      set trimmed $::env(RESULTS_DIR)/$::env(ECO_NAME)_$file
      puts "Routed ECO: [spef_without $spef $trimmed $moved_nets] nets left out of $file"
      set spef $trimmed
    }
    log_cmd read_spef -corner $corner $spef
    if {[llength $moved_nets]} {
      file delete $trimmed
    }
  }
  report_parasitic_annotation
  report_eco before
  foreach {pin_name driver_name} [env_var_or_empty ECO_CLOCK_MOVES] {
    report_clock_pin moved $pin_name
  }

  # Repair slew and capacitance, on the nets that miss only if so set, and again on the nets that still miss
  # The estimate takes the platform's layer resistance and capacitance, and on the routed nets that miss
  # the limit it read 5 to 25% less slew than the extraction. The margin keeps the new nets clear of the limit.
  # The repair sizes its buffer trees on the Steiner length of a net, and the global routes of the nets that
  # still miss run two to three times as long (48 fF on a net whose pins lie 96 um apart). From the second
  # pass on, or from the pass that ECO_SLEW_LENGTH_FROM names, those nets are buffered at a fixed wire
  # length as well.
  set length_from [expr {[env_var_exists_and_non_empty ECO_SLEW_LENGTH_FROM] ? $::env(ECO_SLEW_LENGTH_FROM) : 2}]
  set length_limit {}
  for {set pass 1} {$pass <= $::env(ECO_SLEW_PASSES)} {incr pass} {
    if {$pass >= $length_from && [env_var_exists_and_non_empty ECO_SLEW_WIRE_LENGTH]} {
      set length_limit [list -max_wire_length $::env(ECO_SLEW_WIRE_LENGTH)]
    }
    if {$::env(ECO_SLEW_NETS) eq "missing"} {
      set nets [missing_nets]
      puts "Routed ECO: [llength $nets] nets miss the slew or capacitance limit, every other net is left as it is"
      if {![llength $nets]} {
        break
      }
      set_dont_touch [get_nets *]
      unset_dont_touch $nets
    }
    log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) {*}$length_limit -verbose
    if {$::env(ECO_SLEW_NETS) eq "missing"} {
      unset_dont_touch [get_nets *]
    }
    report_eco "slew repair $pass"
  }
  report_check_types -max_slew -max_capacitance -violators

  # Repair setup, one move list after the other, then hold with buffers and delay cells beside their loads
  foreach sequence $::env(ECO_SETUP_SEQUENCES) {
    log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence $sequence -verbose
    report_eco "setup repaired by $sequence"
  }
  if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set_dont_use $::env(DONT_USE_CELLS)
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        puts "Routed ECO: after the repair [$bterm getName] is driven by [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]), not a buffer"
      }
    }
  }

  report_eco repaired
  foreach {pin_name driver_name} [env_var_or_empty ECO_CLOCK_MOVES] {
    report_clock_pin repaired $pin_name
  }

  # Legalize the new and resized cells only
  # Each keeps a site free on both sides, because a new neighbour that abuts a routed cell can take the last
  # access point of one of its pins (DRT-1231).
  log_cmd global_route -start_incremental
  set held {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before $name]
        && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      dpl::set_padding_inst $inst 1 1
      lappend moving $inst
    }
  }
  puts "Routed ECO: [llength $held] cells held in place, [llength $moving] to legalize"
  log_cmd detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst 0 0
  }
  check_placement -verbose
  log_cmd global_route -end_incremental -allow_congestion

  # Write the edited cells and the guides
  set edits [open $edits_file w]
  puts $edits [list set after [cell_state $block]]
  close $edits
  write_guides $guides_file
  puts "Routed ECO: edits written to $edits_file, guides to $guides_file"
  exit
}

# Apply the edits of the repair session
source $edits_file
foreach {name entry} $after {
  foreach net_name [dict values [lindex $entry 3]] {
    if {[$block findNet $net_name] eq "NULL"} {
      odb::dbNet_create $block $net_name
    }
  }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    odb::dbInst_destroy [$block findInst $name]
  }
}
set db [ord::get_db]
foreach {name entry} $after {
  lassign $entry master_name location orient pins
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $master $name]
  } elseif {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster $master
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set old_net [expr {$net eq "NULL" ? "" : [$net getName]}]
    set new_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    if {$old_net eq $new_net} {
      continue
    }
    if {$net ne "NULL"} {
      $iterm disconnect
    }
    if {$new_net ne ""} {
      $iterm connect [$block findNet $new_net]
    }
  }
}

# Collect the nets whose pins changed or moved
set changed {}
set edited {}
dict for {name entry} $after {
  lassign $entry master location orient pins
  if {![dict exists $before $name]} {
    lappend changed {*}[dict values $pins]
    lappend edited $name
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient old_pins
  if {[footprint $master] ne [footprint $old_master] || $location ne $old_location || $orient ne $old_orient} {
    lappend changed {*}[dict values $pins] {*}[dict values $old_pins]
    lappend edited $name
    continue
  }
  foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
    set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    if {$net ne $old_net} {
      lappend changed $net $old_net
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend changed {*}[dict values [lindex $entry 3]]
  }
}
set dirty {}
foreach net_name [lsort -unique $changed] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getTermCount] == 0} {
    odb::dbNet_destroy $net
  } else {
    dict set dirty $net_name $net
  }
}
puts "Routed ECO: [llength $edited] cells new, resized or moved, [dict size $dirty] nets changed"
foreach name [reroute_nets $block] {
  dict set dirty $name [$block findNet $name]
}

# Take up the wires of the changed nets, and load the guides of the repair session
# The detailed router keeps every net that still has wires and routes the others on their guides. It rips
# up a kept net later only where that net is part of a violation.
foreach {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Take up the wires of every net in a violation that an earlier route of the round left, when resumed
# The repair passes of a resumed route work only around its violations, and five shorts beside the tag
# SRAM's clock pin outlasted all twelve passes of round 2 (run bank-route-8). Routed afresh on their guides,
# the nets can take other tracks.
if {[info exists ::env(ECO_ROUTE_RIPUP)] && $::env(ECO_ROUTE_RIPUP) ne ""} {
  set report [open $::env(ECO_ROUTE_RIPUP)]
  set ripup_names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $report]] {set name}]]
  close $report
  set ripped 0
  foreach name $ripup_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "routed ECO: net $name of $::env(ECO_ROUTE_RIPUP) is not in the block"
    }
    # Supply nets are drawn by the grid, not routed, so a violation that names one takes up no wire.
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
    dict set dirty $name $net
  }
  puts "Routed ECO: wires of $ripped nets in the violations of $::env(ECO_ROUTE_RIPUP) taken up"
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
log_cmd read_guides $guides_file
# Take up the wires of the nets beside each violation too, when resumed
# Round 2 of run bank-chain-6 took up the wires of the nets in its violations on each resume and still
# ended with one short at an SRAM's pin edge, each time between other nets than before: the nets beside the
# violation kept their wires and left the ripped ones no other track. With ECO_ROUTE_RIPUP_WINDOW um, every
# signal net whose guide comes within that distance of a violation's box is routed afresh as well, as long as
# the route left at most ECO_ROUTE_RIPUP_WINDOW_LIMIT violations (100 by default); after a route that its time
# limit stopped with thousands, the nets in the violations are enough work. The windows are binned on a grid
# of 10 um, so that each guide is compared with the windows of its own bins only.
if {[info exists ::env(ECO_ROUTE_RIPUP)] && $::env(ECO_ROUTE_RIPUP) ne ""
    && [env_var_exists_and_non_empty ECO_ROUTE_RIPUP_WINDOW]} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(ECO_ROUTE_RIPUP_WINDOW) * $dbu)}]
  set window_limit [expr {[env_var_exists_and_non_empty ECO_ROUTE_RIPUP_WINDOW_LIMIT] ? $::env(ECO_ROUTE_RIPUP_WINDOW_LIMIT) : 100}]
  set report [open $::env(ECO_ROUTE_RIPUP)]
  set windows {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} [read $report]] {
    lappend windows [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  }
  close $report
  if {![llength $windows]} {
    error "routed ECO: no violation box in $::env(ECO_ROUTE_RIPUP)"
  }
  if {[llength $windows] > $window_limit} {
    puts "Routed ECO: [llength $windows] violations, more than $window_limit, so no net beside them is taken up"
  } else {
    set bin [expr {10 * $dbu}]
    set bins {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      for {set bx [expr {$wx0 / $bin}]} {$bx <= $wx1 / $bin} {incr bx} {
        for {set by [expr {$wy0 / $bin}]} {$by <= $wy1 / $bin} {incr by} {
          dict lappend bins "$bx,$by" $window
        }
      }
    }
    set beside 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $dirty [$net getName]]} {
        continue
      }
      set hit 0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set gx0 [$box xMin]
        set gy0 [$box yMin]
        set gx1 [$box xMax]
        set gy1 [$box yMax]
        for {set bx [expr {$gx0 / $bin}]} {$bx <= $gx1 / $bin && !$hit} {incr bx} {
          for {set by [expr {$gy0 / $bin}]} {$by <= $gy1 / $bin && !$hit} {incr by} {
            if {![dict exists $bins "$bx,$by"]} {
              continue
            }
            foreach window [dict get $bins "$bx,$by"] {
              lassign $window wx0 wy0 wx1 wy1
              if {$gx1 >= $wx0 && $gx0 <= $wx1 && $gy1 >= $wy0 && $gy0 <= $wy1} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set dirty [$net getName] $net
        incr beside
      }
    }
    puts "Routed ECO: wires of $beside more nets within $::env(ECO_ROUTE_RIPUP_WINDOW) um of [llength $windows] violations taken up"
  }
}
set unguided {}
foreach {name net} $dirty {
  if {[$net getTermCount] >= 2 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "routed ECO: nets without global route guides: [lrange $unguided 0 9]"
}

# Route the changed nets
# The router's first pass over the whole block keeps every routed net and routes only the nets without wires
# (incremental ripup mode 3). It holds the work of a quarter of the tiles at once, each with a margin of
# neighbouring wires. In the stock tiles of 7 global route cells its passes reached 20 GB on this block, and
# a repair pass over 2,078 violations 21.8 GB a fifth of the way through. The first pass therefore runs in
# tiles of ECO_ROUTE_FIRST_CLIP cells and the repair passes in tiles of ECO_ROUTE_CLIP cells, where the
# margin weighs less (about 15 GB in tiles of 28 and of 14). The router's second and third passes, which
# route the new nets again on shifted tiles, are left out to save about an hour. The later passes follow the
# costs of the router's own schedule, repair violations only, and skip every tile without one.
# A pin of an untouched net can lose its access point to a new neighbour (DRT-1231). That net's wires are
# taken up too and the route starts again.
set drc_report $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt
set route_start [clock seconds]
set route_args [list -output_drc $drc_report -single_step_dr -verbose 1]
for {set attempt 1} {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {incr attempt} {
  if {$message ne "DRT-1231" || $attempt >= 3} {
    error "routed ECO: detailed route failed with $message"
  }
  set pin_name ""
  regexp {Pin (\S+) does not have access point} $route_log -> pin_name
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "routed ECO: DRT-1231 names no connected pin ($pin_name)"
  }
  set net [$iterm getNet]
  puts "Routed ECO: $pin_name has no access point, [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Step through the passes: tile size, offset, maze passes, costs (route shape 8, marker 32), decay,
# ripup mode (0 violations, 3 incremental) and whether to follow the guides
set passes [list [list $::env(ECO_ROUTE_FIRST_CLIP) 0 3 {*}$::env(ECO_ROUTE_FIRST_COSTS) 0.95 3 \
  $::env(ECO_ROUTE_FIRST_GUIDES)]]
set clip $::env(ECO_ROUTE_CLIP)
set shifts [list 0 [expr {-$clip / 3}] [expr {-2 * $clip / 3}]]
foreach costs {{8 32 16 0.95} {16 32 24 0.95} {32 32 80 0.95} {64 64 400 0.99}} {
  foreach offset $shifts {
    lappend passes [list $clip $offset 8 {*}[lrange $costs 0 2] [lindex $costs 3] 0 0]
  }
}
# Start no pass after ECO_ROUTE_MINUTES, and keep a route that ends with violations for the next session.
set pass 0
foreach arguments [lrange $passes 0 [expr {$::env(ECO_ROUTE_ITERATIONS) - 1}]] {
  drt::step_dr {*}$arguments
  set left [detailed_route_num_drvs]
  set minutes [expr {([clock seconds] - $route_start) / 60.0}]
  puts [format "Routed ECO: pass %d (%s) leaves %d violations after %.1f minutes" $pass $arguments $left $minutes]
  incr pass
  if {$left == 0 || $minutes > $::env(ECO_ROUTE_MINUTES)} {
    break
  }
}
drt::step_end
set violations [regexp -all {violation type:} [exec cat $drc_report]]
puts [format "Routed ECO: detailed route left %d violations in %.1f minutes" $violations \
  [expr {([clock seconds] - $route_start) / 60.0}]]
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_NAME)_unfinished.odb
  error "routed ECO: the detailed route left $violations violations"
}
if {![design_is_routed]} {
  error "routed ECO: nets are left unrouted"
}

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
