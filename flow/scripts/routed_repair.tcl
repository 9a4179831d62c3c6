# Routed repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Print slack and electrical misses at both corners
proc report_repair {stage} {
  puts [format "Routed repair, %s: setup %.1f ps at slow (TNS %.0f ps), hold %.1f ps at fast, %.1f ps at slow" $stage \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max] \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
  puts [format "Routed repair, %s: %d setup and %d hold endpoints miss, %d slew and %d capacitance misses" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Extract the routed block with the platform's rules for both corners
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Annotate the block as routed
# Sign-off's own parasitics of this layout, one file a corner, give sign-off's slack. The flow's extraction
# prices the vias from the technology LEF and reads a few picoseconds apart.
define_process_corner -ext_model_index 0 X
if {[env_var_exists_and_non_empty REPAIR_SPEF_DIR]} {
  foreach {corner file} {slow SS.spef fast FF.spef} {
    log_cmd read_spef -corner $corner [file join $::env(REPAIR_SPEF_DIR) $file]
  }
} else {
  extract_routed $::env(RESULTS_DIR)/5_route_before_repair.spef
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

# Repair slew and capacitance, then setup and hold at both corners
# The margins cover the wires of the new nets, which the repair prices without parasitics.
log_cmd repair_design -verbose
log_cmd repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -verbose
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
log_cmd repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)

# Legalize the new and resized cells only
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "Routed repair: [llength $held] cells held in place"
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets whose pins changed or moved
set after [cell_state $block]
set changed {}
set edited 0
dict for {name entry} $after {
  lassign $entry master location orient pins
  if {![dict exists $before $name]} {
    lappend changed {*}[dict values $pins]
    incr edited
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient old_pins
  if {[footprint $master] ne [footprint $old_master] || $location ne $old_location || $orient ne $old_orient} {
    lappend changed {*}[dict values $pins] {*}[dict values $old_pins]
    incr edited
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
puts "Routed repair: $edited cells new, resized or moved, [dict size $dirty] nets changed"

# Add the nets of the route's own violations
set drc_nets 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $dirty [$net getName]]} {
    dict set dirty [$net getName] $net
    incr drc_nets
  }
}
close $report
puts "Routed repair: $drc_nets more nets from the route's violations"

# Take up the wires of the changed nets and route them globally
foreach {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental -allow_congestion -verbose

# Count what the detailed router has to do
proc count_unrouted {block} {
  set nets 0
  set guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [$net getTermCount] < 2} {
      continue
    }
    incr nets
    incr guides [llength [$net getGuides]]
  }
  puts "Routed repair: $nets nets without wires, with $guides guides"
}
count_unrouted $block

# Route the changed nets
# A routed block can stop the router with DRT-1231, a pin without an access point, on a net that the repair
# never touched. The wires of the nets that the message names are taken up too and the route starts again.
# The route stage's late passes took about two minutes each on this block, so the repair stops after ten.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter 10 -verbose 1]
for {set attempt 1} {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {incr attempt} {
  if {$message ne "DRT-1231" || $attempt >= 4} {
    error "routed repair: detailed route failed with $message"
  }
  set access_nets {}
  foreach line [split $route_log "\n"] {
    if {![string match {*DRT-1231*} $line]} {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trimright $word ".,;:)"]
      set net "NULL"
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      } elseif {[$block findNet $word] ne "NULL"} {
        set net [$block findNet $word]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend access_nets [$net getName]
      }
    }
  }
  if {![llength $access_nets]} {
    error "routed repair: DRT-1231 named no routed net"
  }
  puts "Routed repair: route $attempt stopped on pin access, wires taken up on [join $access_nets {, }]"
  count_unrouted $block
}
set violations [regexp -all {violation type:} [exec cat $::env(REPORTS_DIR)/5_4_repair_drc.rpt]]
puts "Routed repair: detailed route left $violations violations"

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Time the result with the flow's extraction
extract_routed $::env(RESULTS_DIR)/5_4_repair.spef
report_repair after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
