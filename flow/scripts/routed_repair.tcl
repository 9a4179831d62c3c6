# Routed repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set spef_dir $::env(REPAIR_SPEF_DIR)

# Extract the routed block in a session of its own
# The extraction writes every wire back in driver order and drops the router's patches (78,000 on this
# block), so the detailed route of the same session then met about a million violations on nets that the
# repair never touched. This session writes the parasitics for the next and saves no database.
if {[env_var_equals REPAIR_EXTRACT_ONLY 1]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $spef_dir
  write_spef [file join $spef_dir SS.spef]
  file copy -force [file join $spef_dir SS.spef] [file join $spef_dir FF.spef]
  puts "Routed repair: parasitics written to $spef_dir"
  exit
}

# Print slack, electrical misses and the cell count
proc report_repair {stage} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr cells
    }
  }
  puts [format "Routed repair, %s: setup %.1f ps at slow (TNS %.0f ps), hold %.1f ps at fast, %.1f ps at slow" $stage \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max] \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
  puts [format "Routed repair, %s: %d setup and %d hold endpoints miss, %d slew and %d capacitance misses, %d cells" \
    $stage [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $cells]
}

# Annotate the parasitics of this layout, one file a corner
foreach {corner file} {slow SS.spef fast FF.spef} {
  log_cmd read_spef -corner $corner [file join $spef_dir $file]
}
report_parasitic_annotation
report_repair before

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

remove_fillers
set before [cell_state $block]
puts "Routed repair: [dict size $before] cells before the repair"

# Track the edits for the incremental global route
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Move registers off the clock trunks
# The tree left a few registers on nets that drive leaf buffers, up to 60 um from the driver, and their clock
# pins saw 138 ps of slew at the typical corner. Each moves to the nearest leaf buffer on the same net,
# which gives it the same depth as its neighbours.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {![$master isSequential] || [string match ICG* [$master getName]]
      || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set trunk [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set leaf ""
  set best_distance 0
  set buffers 0
  foreach iterm [$trunk getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    incr buffers
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$leaf eq "" || $distance < $best_distance} {
      set leaf $buffer
      set best_distance $distance
    }
  }
  if {$buffers >= 2} {
    set leaf_net [[$leaf findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    puts "Routed repair: [$inst getName] clocked from [$leaf_net getName], [expr {$best_distance / 1000.0}] um away"
  }
}

# Repair slew and capacitance, then setup and hold at both corners
# The margins cover the wires of the new nets, which the repair prices without parasitics. Setup tries the
# threshold voltage swap first, because it keeps the footprint and so the wires.
log_cmd repair_design -verbose
log_cmd repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 \
  -sequence vt_swap,sizeup,swap,buffer -verbose
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
log_cmd repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
report_repair repaired

# Legalize the new and resized cells only
# Each one keeps a site free on both sides, because a new neighbour that abuts a routed cell can take the
# last access point of one of its pins (DRT-1231).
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
puts "Routed repair: [llength $held] cells held in place, [llength $moving] to legalize"
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $moving {
  dpl::set_padding_inst $inst 0 0
}
check_placement -verbose

# Collect the nets whose pins changed or moved
set after [cell_state $block]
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
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set dirty $net_name $net
  }
}
puts "Routed repair: [llength $edited] cells new, resized or moved, [dict size $dirty] nets changed"

# Take up the wires of the changed nets and route them globally
foreach {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental -allow_congestion -verbose

# Copy a net's wire into special wires
# The detailed router then keeps the net as a fixed shape. Its patches are not on the wire's paths and are
# read from the wire's opcodes (14 is a patch, with its four offsets in the next entries).
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]

  # Copy the segments and vias
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # Copy the patches at the point before each
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {[llength $offsets]} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set point {0 0}
    set patch 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set point [lrange [$decoder getPoint] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lassign $point x y
        lassign [lindex $offsets $patch] x1 y1 x2 y2
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}] COREWIRE
        incr patch
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  $net setSpecial
}

# Give a held net back its own wire alone
proc release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# Index the edited cells in bins of 2 um, each grown by two tracks
set margin [expr {2 * [[[[ord::get_db] getTech] findLayer M2] getPitch]}]
set bin_size 2000
set cell_bins {}
foreach name $edited {
  set box [[$block findInst $name] getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
    for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
      dict lappend cell_bins $bin_x,$bin_y [list $x1 $y1 $x2 $y2]
    }
  }
}

# Tell whether a held net has a shape on M1 to M3 over an edited cell
proc over_edited_cell {net cell_bins bin_size} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$sbox getTechLayer] getRoutingLevel]
      }
      if {$level < 1 || $level > 3} {
        continue
      }
      set x1 [$sbox xMin]
      set y1 [$sbox yMin]
      set x2 [$sbox xMax]
      set y2 [$sbox yMax]
      for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
        for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
          if {![dict exists $cell_bins $bin_x,$bin_y]} {
            continue
          }
          foreach box [dict get $cell_bins $bin_x,$bin_y] {
            lassign $box cell_x1 cell_y1 cell_x2 cell_y2
            if {$x1 < $cell_x2 && $x2 > $cell_x1 && $y1 < $cell_y2 && $y2 > $cell_y1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# Guide a net on M1 to M5 over the box of its pins, grown by a micron
# A net that was held has lost its own guides.
proc guide_net {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set tech [[ord::get_db] getTech]
  foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {$x1 - 1000}] [expr {$y1 - 1000}] \
      [expr {$x2 + 1000}] [expr {$y2 + 1000}]] 0
  }
}

# Clear the access points that the route stage stored
# The router's write-back of access points fails on this block when it keeps the old ones beside the new
# cells (DRT-0300, or a crash in dbITerm::setAccessPoint), so every pin is accessed afresh.
set pin_access_top 0
set masters {}
foreach inst [$block getInsts] {
  set pin_access_top [expr {max($pin_access_top, [$inst getPinAccessIdx])}]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
foreach master [dict values $masters] {
  for {set index 0} {$index <= $pin_access_top} {incr index} {
    $master clearPinAccess $index
  }
}

# Hold the routed nets and route the others, twice at most
# The held nets are fixed shapes to the router, so a held wire over a new or resized cell can short its pins
# for good (about 120 shorts and end-of-line misses on M2 stayed for five passes). Such nets are taken up
# before the first route. Any net that the first route's violations still name is taken up for a second.
set route_minutes 0
set taken_up {}
for {set round 1} {$round <= 2} {incr round} {

  # Hold every routed net
  # The router reads a routed regular net as its own, with all its guides, and from its fourth pass on it
  # may rip the net up beside a violation. A special net is a fixed shape, so no other wire can move.
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    hold_net $net
    lappend kept $net
  }

  # Take up the held nets over the edited cells
  if {$round == 1} {
    set held {}
    foreach net $kept {
      if {[over_edited_cell $net $cell_bins $bin_size]} {
        release_net $net
        odb::dbWire_destroy [$net getWire]
        dict set taken_up [$net getName] 1
      } else {
        lappend held $net
      }
    }
    set kept $held
    puts "Routed repair: [dict size $taken_up] held nets over edited cells taken up"
  }

  # Drop the held nets' guides, which the router checks against a regular net's pins only (DRT-0218)
  set kept_length 0
  foreach net $kept {
    $net clearGuides
    incr kept_length [[$net getWire] length]
  }

  # Count what the detailed router has to do
  set unrouted 0
  set guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} {
      continue
    }
    incr unrouted
    incr guides [llength [$net getGuides]]
  }
  puts "Routed repair, round $round: [llength $kept] nets held, $unrouted nets to route with $guides guides"

  # Route
  set drc_report $::env(REPORTS_DIR)/5_4_repair_drc_$round.rpt
  set route_start [clock seconds]
  log_cmd detailed_route -output_drc $drc_report -droute_end_iter $::env(REPAIR_ROUTE_ITERATIONS) -verbose 1
  set route_minutes [expr {$route_minutes + ([clock seconds] - $route_start) / 60.0}]
  set drc [exec cat $drc_report]
  set violations [regexp -all {violation type:} $drc]
  puts [format "Routed repair, round %d: detailed route left %d violations, %.1f minutes routed so far" \
    $round $violations $route_minutes]

  # Give the held nets back their own wires
  foreach net $kept {
    release_net $net
  }
  set length_after 0
  foreach net $kept {
    incr length_after [[$net getWire] length]
  }
  if {$length_after != $kept_length} {
    error "routed repair: the held wires changed during the detailed route"
  }
  if {$violations == 0 || $round == 2} {
    break
  }

  # Take up every net that a violation names
  set named 0
  foreach name [lsort -unique [regexp -all -inline {net:\S+} $drc]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {![llength [$net getGuides]]} {
      guide_net $net
    }
    odb::dbWire_destroy [$net getWire]
    if {![dict exists $dirty [$net getName]]} {
      dict set taken_up [$net getName] 1
    }
    incr named
  }
  puts "Routed repair: $named nets named by violations taken up"
}
puts "Routed repair: [dict size $dirty] changed and [dict size $taken_up] unchanged nets routed again"
if {$violations > 0} {
  error "routed repair: the detailed route left $violations violations"
}
if {![design_is_routed]} {
  error "routed repair: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Time the result with the flow's extraction
# It reorders the wires in memory only, since the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair.spef
read_spef $::env(RESULTS_DIR)/5_4_repair.spef
report_repair after
