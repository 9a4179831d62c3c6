# Flat timing of the top and its banks

set check flat-timing
set root [file normalize [file join [file dirname [info script]] ..]]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set path_count 10
set start_time [clock seconds]

proc note {text} {
  puts [format "%5d s  %s" [expr {[clock seconds] - $::start_time}] $text]
}

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    error "no $what at '$path'"
  }
  if {[file size $path] == 0} {
    error "$what $path is empty"
  }
}

proc level_of {pin_name} {
  if {[regexp {^(u_bank[0-9]+)/} $pin_name -> bank]} {
    return $bank
  }
  return top
}

# Write the path ends into a report and return their table rows.
# A report without paths fails, so that an empty section never passes as clean.
proc write_paths {file title ends} {
  if {![llength $ends]} {
    error "no paths for $title"
  }
  set rows {}
  sta::redirect_file_begin $file
  sta::report_line $title
  sta::report_line ""
  foreach end $ends {
    set start_pin [get_full_name [[[$end path] start_path] pin]]
    set end_pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    set row [format "%10.1f  %-8s -> %-8s  %s -> %s" $slack [level_of $start_pin] [level_of $end_pin] $start_pin $end_pin]
    sta::report_line $row
    lappend rows $row
  }
  sta::report_line ""
  sta::report_path_ends $ends
  sta::redirect_file_end
  return $rows
}

if {[catch {
  set out $::env(FLAT_OUT)

  # write one level's netlist from its database, in openroad
  if {[info commands ::ord::get_db] ne ""} {
    set database $::env(FLAT_ODB)
    require_file $database database
    read_db $database
    set design [[ord::get_db_block] getName]
    if {$design ni {wcc_top wcc_bank}} {
      error "$database holds $design, neither wcc_top nor wcc_bank"
    }

    # Leave out cells without signal pins (taps, fillers, decaps), which have no timing view.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
          }
        }
        if {$signal_pins == 0} {
          lappend physical_only [$master getName]
        }
      }
    }
    file mkdir $out
    set netlist [file join $out $design.v]
    write_verilog -remove_cells $physical_only $netlist
    require_file $netlist "netlist of $design"
    note "wrote $netlist from $database, without [llength $physical_only] physical-only masters"
    exit 0
  }

  # time one corner and mode, in sta
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set top_spef $::env(FLAT_TOP_SPEF)
  set bank_spef $::env(FLAT_BANK_SPEF)
  set sdc [file join $root sdc wcc_top_$mode.sdc]
  set reports [file join $out ${corner}_$mode]
  file mkdir $reports
  note "flat timing at the $corner corner in $mode mode, reports in $reports"

  # check the inputs before reading any
  set libraries $::env(FLAT_LIBS)
  if {![llength $libraries]} {
    error "no libraries for the $corner corner"
  }
  foreach library $libraries {
    require_file $library "library"
  }
  set top_netlist [file join $out wcc_top.v]
  set bank_netlist [file join $out wcc_bank.v]
  require_file $top_netlist "top netlist"
  require_file $bank_netlist "bank netlist"
  require_file $top_spef "top SPEF"
  require_file $bank_spef "bank SPEF"
  require_file $sdc "constraints of $mode mode"

  # read the libraries of the corner
  # The kit's libraries give some output pins a timing group of their own, and OpenSTA warns of each one.
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  if {[llength [get_lib_cells -quiet */wcc_bank]]} {
    error "a library holds a wcc_bank cell, which would stand in for the bank's netlist"
  }

  # link the top with the bank's netlist as a module
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes wcc_top
  if {![sta::network_is_linked]} {
    error "wcc_top did not link, because a cell or module that the netlists name is missing"
  }

  # check that every cell resolved and that each bank is its netlist
  set leaf_count 0
  set unresolved {}
  foreach instance [sta::network_leaf_instances] {
    incr leaf_count
    if {[$instance liberty_cell] eq "NULL"} {
      lappend unresolved "[get_full_name $instance] ([get_name [$instance cell]])"
    }
  }
  if {[llength $unresolved]} {
    error "[llength $unresolved] cells have no timing view: [lrange $unresolved 0 9]"
  }
  foreach bank $banks {
    set instance [get_cells -quiet $bank]
    if {$instance eq ""} {
      error "no instance $bank in wcc_top"
    }
    if {[$instance is_leaf]} {
      error "$bank is linked as a leaf cell, not as the bank's netlist"
    }
  }
  note "linked wcc_top with [llength $banks] banks: $leaf_count leaf cells, all with timing views"

  # read the parasitics of the top and of each bank copy
  # A reader warning means that the SPEF names a pin or net that the netlist lacks, so any one fails.
  set spef_log [file join $reports spef.log]
  sta::redirect_string_begin
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
  set spef_messages [sta::redirect_string_end]
  set channel [open $spef_log w]
  puts -nonewline $channel $spef_messages
  close $channel
  set spef_warnings [regexp -all -line {^Warning} $spef_messages]
  if {$spef_warnings > 0} {
    error "$spef_warnings warnings while reading the SPEF, listed in $spef_log, first: [lindex [split $spef_messages "\n"] 0]"
  }
  note "read $top_spef and $bank_spef for each bank"

  # check that every net is annotated
  set annotation_file [file join $reports annotation.rpt]
  report_parasitic_annotation -report_unannotated > $annotation_file
  set channel [open $annotation_file]
  set lines [split [read $channel] "\n"]
  close $channel

  # Drivers without a load (unread inputs, the tree's dummy loads) have no wire and no SPEF net, so they
  # are counted apart. Every other listed driver fails. A partially annotated driver is followed by its
  # unannotated loads, indented further.
  set drivers [dict create unannotated {} {partially unannotated} {}]
  set counts [dict create]
  set kind ""
  foreach line $lines {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend drivers $kind $name
    } elseif {$kind eq "partially unannotated" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "unexpected line in $annotation_file: $line"
    }
  }
  set missing {}
  set unloaded 0
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind]} {
      error "no count of $kind drivers in $annotation_file"
    }
    if {[dict get $counts $kind] != [llength [dict get $drivers $kind]]} {
      error "$annotation_file counts [dict get $counts $kind] $kind drivers but lists [llength [dict get $drivers $kind]]"
    }
    foreach name [dict get $drivers $kind] {
      set pin [sta::find_pin $name]
      set loads 0
      if {$pin ne "NULL"} {
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {$other ne $pin && [$other is_load]} {
            incr loads
          }
        }
        $connected finish
      }
      if {$pin eq "NULL" || $loads > 0 || $kind ne "unannotated"} {
        lappend missing $name
      } else {
        incr unloaded
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers without parasitics, listed in $annotation_file, first [lrange $missing 0 4]"
  }
  note "parasitics annotated on every loaded driver ($unloaded drivers without a load)"

  # read the constraints of the mode with the tree built
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  note "read $sdc"

  # Derate the banks' SRAMs as the bank's own constraints do, because the top's name only the cells that it holds itself.
  set bank_srams {}
  foreach bank $banks {
    foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
      lappend bank_srams {*}[get_cells -quiet -filter "ref_name == $sram" $bank/*]
    }
  }
  if {![llength $bank_srams]} {
    error "no SRAMs found in the banks"
  }
  set_timing_derate -cell_delay -early 0.90 $bank_srams
  set_timing_derate -cell_delay -late 1.10 $bank_srams
  set_timing_derate -cell_check -late 1.10 $bank_srams
  note "derated [llength $bank_srams] bank SRAMs by 10%"

  # worst slack and TNS of each path group
  # Groups are named as a list, because OpenSTA splits "path delay" and "gated clock" into two names otherwise.
  # Each search deletes the path ends of the one before, so slacks are read at once.
  set rows {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set row [list $group]
    set constrained 0
    foreach side {max min} {
      set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend row - - -
        continue
      }
      incr constrained
      set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
      set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      set count 0
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr count
        }
      }
      lappend row [format %.1f $worst] [format %.1f $total] $count
    }
    if {$constrained} {
      lappend rows $row
    }
  }
  if {![llength $rows]} {
    error "no path group has a constrained endpoint"
  }
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set total_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set total_hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set slack_file [file join $reports slack.rpt]
  set channel [open $slack_file w]
  puts $channel "Flat timing, $corner corner, $mode mode, worst slack and TNS in ps"
  puts $channel ""
  set layout "%-16s %10s %12s %8s %10s %12s %8s"
  puts $channel [format $layout "path group" "setup" "setup TNS" failing "hold" "hold TNS" failing]
  foreach row $rows {
    puts $channel [format $layout {*}$row]
  }
  puts $channel [format $layout "all endpoints" [format %.1f $worst_setup] [format %.1f $total_setup] \
    [sta::endpoint_violation_count max] [format %.1f $worst_hold] [format %.1f $total_hold] [sta::endpoint_violation_count min]]
  close $channel
  note "wrote $slack_file"

  # worst paths overall and across the bank boundary
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 1 1 1 1 1 1 0 0
  set boundary {}
  foreach bank $banks {
    lappend boundary {*}[get_pins $bank/*]
  }
  set crossing_worst {}
  foreach side {max min} name {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    write_paths [file join $reports worst_$name.rpt] "Worst $name paths, $corner corner, $mode mode" [lrange $ends 0 [expr {$path_count - 1}]]
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    set rows [write_paths [file join $reports crossing_$name.rpt] "Worst $name paths across a bank boundary, $corner corner, $mode mode" [lrange $ends 0 [expr {$path_count - 1}]]]
    lappend crossing_worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    note "worst $name across a bank boundary: [string trim [lindex $rows 0]]"
  }

  # summary line and verdict
  set summary [format "flat %s %s: setup %.1f ps TNS %.1f ps, hold %.1f ps TNS %.1f ps, across the bank boundary setup %.1f ps hold %.1f ps" \
    $corner $mode $worst_setup $total_setup $worst_hold $total_hold {*}$crossing_worst]
  note $summary
  set channel [open [file join $reports summary.txt] w]
  puts $channel $summary
  close $channel
  if {$worst_setup < 0 || $worst_hold < 0} {
    error [format "negative slack at the %s corner in %s mode (setup %.1f ps, hold %.1f ps)" $corner $mode $worst_setup $worst_hold]
  }
} message]} {
  puts "CHECK FAIL $check: $message"
  exit 1
}
puts "CHECK PASS $check $corner $mode"
