# APB reset crossing check

set check apb-reset
set clock_port apb_clk
set reset_port rst_n
set synchronizers {u_apb_reset u_core_reset_apb}
set path_cells 4

# Return the arcs of a cell by kind, from its Liberty view, once for each master.
# Clear, preset and open latch arcs pass the reset on to the output at once, so they are followed like logic.
proc cell_arcs {master} {
  global arcs_of
  set name [$master getName]
  if {[info exists arcs_of($name)]} {
    return $arcs_of($name)
  }
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    error "no Liberty cell for the master $name"
  }
  set cell [lindex $cells 0]
  set arcs [dict create clock {} sampled {} repeater [expr {[$cell is_buffer] || [$cell is_inverter]}]]
  foreach arc_set [$cell timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    switch -- [$arc_set role] {
      "combinational" -
      "tristate enable" -
      "tristate disable" {
        dict lappend arcs logic:$from $to
        dict lappend arcs through:$from $to
      }
      "Reg Set/Clr" -
      "Latch D to Q" {
        dict lappend arcs through:$from $to
      }
      "Reg Clk to Q" {
        dict lappend arcs clock $from
      }
      "setup" {
        dict lappend arcs sampled $to
      }
    }
  }
  set arcs_of($name) $arcs
  return $arcs
}

# Return the instance pins that a net drives into standard cells, with the number of macro pins left out.
proc net_loads {net} {
  set loads {}
  set macros 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
      continue
    }
    lappend loads $iterm
  }
  return [list $loads $macros]
}

# Return the path from the reset port to a net as its first cells, with the number of cells in all.
# Buffers and inverters are counted but not named, so that a buffered reset net still shows its logic.
proc reset_path {net_name} {
  global reached arcs_of path_cells reset_port
  set hops {}
  set cells 0
  while {$reached($net_name) ne "port"} {
    lassign $reached($net_name) inst master from to previous
    incr cells
    if {![dict get $arcs_of($master) repeater]} {
      set hops [linsert $hops 0 "$inst ($master $from to $to)"]
    }
    set net_name $previous
  }
  set shown [lrange $hops 0 [expr {$path_cells - 1}]]
  if {[llength $hops] > $path_cells} {
    lappend shown "..."
  }
  set repeaters [expr {$cells - [llength $hops]}]
  return "[join [linsert $shown 0 $reset_port] { > }] ($cells cells, $repeaters of them buffers or inverters)"
}

if {[catch {
  set failures {}

  # read the standard cell views
  set libs [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}]
  if {[llength $libs] == 0} {
    error "no Liberty files given"
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      error "no Liberty file $lib"
    }
    read_liberty $lib
  }
  puts "read [llength $libs] Liberty files"

  # read the synthesized top
  set path $::env(CHECK_ODB)
  if {![file exists $path]} {
    error "no database $path"
  }
  read_db $path
  set block [ord::get_db_block]
  puts "reading [$block getName] from $path, [llength [$block getInsts]] instances"

  # trace the APB clock to the pins that sample on it
  # The trace passes buffers, inverters, clock gates and other logic and stops at register clock pins and macros.
  set clock_term [$block findBTerm $clock_port]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    error "no connected port $clock_port"
  }
  set queue [list [$clock_term getNet]]
  set clock_nets([[$clock_term getNet] getName]) 1
  set flops {}
  set gates {}
  set clock_macros 0
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    lassign [net_loads $net] loads macros
    incr clock_macros $macros
    foreach iterm $loads {
      set inst [$iterm getInst]
      set arcs [cell_arcs [$inst getMaster]]
      set pin [[$iterm getMTerm] getName]
      if {$pin in [dict get $arcs clock]} {
        lappend flops $inst
        continue
      }
      if {![dict exists $arcs logic:$pin]} {
        continue
      }
      if {[llength [dict get $arcs sampled]] > 0} {
        lappend gates $inst
      }
      foreach to [lsort -unique [dict get $arcs logic:$pin]] {
        set out_net [[$inst findITerm $to] getNet]
        if {$out_net ne "NULL" && ![info exists clock_nets([$out_net getName])]} {
          set clock_nets([$out_net getName]) 1
          lappend queue $out_net
        }
      }
    }
  }
  set flops [lsort -unique $flops]
  puts [format "%s reaches %d flip-flops and %d clock gates over %d nets, and %d macro pins" \
    $clock_port [llength $flops] [llength [lsort -unique $gates]] [array size clock_nets] $clock_macros]
  if {[llength $flops] == 0} {
    error "no flip-flop is clocked from $clock_port"
  }

  # split off the synchronizers' own flops
  set checked {}
  set exempt [dict create]
  foreach inst $flops {
    set owner ""
    foreach prefix $synchronizers {
      if {[string match "$prefix.*" [$inst getName]]} {
        set owner $prefix
      }
    }
    if {$owner eq ""} {
      lappend checked $inst
    } else {
      dict lappend exempt $owner [$inst getName]
    }
  }
  foreach prefix $synchronizers {
    if {![dict exists $exempt $prefix]} {
      error "no $clock_port flip-flop belongs to the synchronizer $prefix"
    }
    puts "synchronizer $prefix: [join [lsort [dict get $exempt $prefix]] {, }]"
  }

  # trace the reset port forward through logic, clears and presets
  # The trace stops at flip-flop data pins, so a register output is reached only through its clear or preset.
  set reset_term [$block findBTerm $reset_port]
  if {$reset_term eq "NULL" || [$reset_term getNet] eq "NULL"} {
    error "no connected port $reset_port"
  }
  set queue [list [$reset_term getNet]]
  set reached([[$reset_term getNet] getName]) port
  set reset_macros 0
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    lassign [net_loads $net] loads macros
    incr reset_macros $macros
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set arcs [cell_arcs $master]
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $arcs through:$pin]} {
        continue
      }
      foreach to [lsort -unique [dict get $arcs through:$pin]] {
        set out_net [[$inst findITerm $to] getNet]
        if {$out_net ne "NULL" && ![info exists reached([$out_net getName])]} {
          set reached([$out_net getName]) [list [$inst getName] [$master getName] $pin $to [$net getName]]
          lappend queue $out_net
        }
      }
    }
  }
  puts "$reset_port reaches [array size reached] nets without a register between, and $reset_macros macro pins"

  # list the synchronizer pins that the reset reaches, which are allowed
  foreach prefix $synchronizers {
    foreach name [lsort [dict get $exempt $prefix]] {
      set inst [$block findInst $name]
      foreach pin [lsort -unique [dict get [cell_arcs [$inst getMaster]] sampled]] {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [info exists reached([$net getName])]} {
          puts "  synchronizer $name/$pin: [reset_path [$net getName]]"
        }
      }
    }
  }

  # judge every sampled pin of the other APB flops
  # Scan flops sample SI and SE on the same edge as D, so all three are judged alike.
  set offenders 0
  foreach inst $checked {
    foreach pin [lsort -unique [dict get [cell_arcs [$inst getMaster]] sampled]] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [info exists reached([$net getName])]} {
        incr offenders
        puts "  flop [$inst getName]/$pin: [reset_path [$net getName]]"
      }
    }
  }
  puts "[llength $checked] other $clock_port flip-flops judged, $offenders data pins follow $reset_port"
  if {$offenders > 0} {
    lappend failures "$offenders data pins of $clock_port flip-flops follow $reset_port without a register between"
  }

  # judge the APB outputs
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[string match {apb_prdata\[*\]} [$bterm getName]]} {
      lappend outputs $bterm
    }
  }
  if {[llength $outputs] == 0} {
    error "no port apb_prdata"
  }
  foreach name {apb_pslverr apb_pready} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    lappend outputs $bterm
  }
  set outputs_hit 0
  foreach bterm $outputs {
    set net [$bterm getNet]
    if {$net ne "NULL" && [info exists reached([$net getName])]} {
      incr outputs_hit
      puts "  output [$bterm getName]: [reset_path [$net getName]]"
    }
  }
  puts "[llength $outputs] APB outputs judged, $outputs_hit follow $reset_port"
  if {$outputs_hit > 0} {
    lappend failures "$outputs_hit APB outputs follow $reset_port without a register between"
  }

  if {[llength $failures] > 0} {
    error [join $failures "; "]
  }
} message]} {
  puts "CHECK FAIL $check: $message"
  exit 1
}
puts "CHECK PASS $check"
