# Scan chain tracing and shift bench

set work $::env(SCAN_WORK)
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set level [$block getName]
puts "tracing the scan chains of $level in $::env(SCAN_ODB)"

# read the chains of a hardened sub-level, written by its own run
set sub_levels [dict create]
if {[info exists ::env(SCAN_SUB_CHAINS)] && $::env(SCAN_SUB_CHAINS) ne ""} {
  set file [open $::env(SCAN_SUB_CHAINS)]
  set sub_chains [read $file]
  close $file
  dict set sub_levels [dict get $sub_chains level] [dict get $sub_chains chains]
}

# Return whether a cell passes its input through, as buffer, inverter or neither.
proc pass_kind {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB[0-9])} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  return ""
}

# Return the output terminal of a one-input, one-output cell.
proc only_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Tell whether a net carries the scan mode port's value, straight or through buffers and an even number of
# inverters. The flow gives scan_mode a buffer tree before global routing (flow/wcc_top/pre_grt.tcl).
proc mode_net {net} {
  set inversions 0
  for {set depth 0} {$depth <= 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::env(SCAN_MODE_PORT)} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set kind [pass_kind [$driver getMaster]]
    if {$kind eq ""} {
      return 0
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

# Tell whether a cell is a scan output gate, an AND whose other input is the scan mode port, straight or
# through its buffer tree. The mode is held at 1 while the chains shift, so the gate passes the chain like a
# buffer.
proc mode_gate {inst iterm} {
  if {![string match AND2x* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {$other eq $iterm || ![$other isInputSignal]} {
      continue
    }
    set net [$other getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[mode_net $net]} {
      return 1
    }
  }
  return 0
}

# Return the scan targets that a net reaches through buffers and inverters, each as
# {kind terminal inversions}, where kind is flop, macro or port.
proc scan_targets {net inversions depth} {
  set found {}
  if {$depth > 32} {
    error "net [$net getName] runs through more than 32 buffers"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match $::env(SCAN_OUT_PORT)\\\[* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $::env(SCAN_IN_PIN) && ![$master isBlock]} {
      lappend found [list flop $iterm $inversions]
    } elseif {[$master isBlock] && [string match $::env(SCAN_IN_PORT)\\\[* $pin]} {
      lappend found [list macro $iterm $inversions]
    } else {
      set kind [pass_kind $master]
      if {$kind eq "" && [mode_gate $inst $iterm]} {
        set kind buffer
      }
      if {$kind ne ""} {
        set out [[only_output $inst] getNet]
        if {$out ne "NULL"} {
          set step [expr {$kind eq "inverter" ? 1 : 0}]
          lappend found {*}[scan_targets $out [expr {$inversions + $step}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Return the port that clocks a pin, traced back through buffers, inverters and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[pass_kind $master] ne ""} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set iterm $term
        }
      }
    } elseif {[regexp {^ICG} [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      error "clock of [[$iterm getInst] getName] comes from [$inst getName] ([$master getName])"
    }
  }
  error "clock of [[$iterm getInst] getName] runs through more than 64 cells"
}

# trace each chain from its scan input
set chains [dict create]
set clock_ports {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$::env(SCAN_IN_PORT)\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry index bterm
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "[$bterm getName] is not connected"
  }
  set length 0
  set inversions 0
  set flops 0
  set visited [dict create]
  while {1} {
    set targets [scan_targets $net 0 0]
    if {[llength $targets] != 1} {
      error "chain $index forks or breaks after $length flops at net [$net getName] ([llength $targets] scan targets)"
    }
    lassign [lindex $targets 0] kind terminal step
    incr inversions $step
    if {$kind eq "port"} {
      set end [$terminal getName]
      break
    }
    set inst [$terminal getInst]
    if {[dict exists $visited [$inst getName]]} {
      error "chain $index loops at [$inst getName]"
    }
    dict set visited [$inst getName] 1
    if {$kind eq "flop"} {
      # A scan flop drives its chain from QN, so every flop inverts.
      incr length
      incr flops
      incr inversions
      set port [clock_port [$inst findITerm CLK]]
      set net [[$inst findITerm $::env(SCAN_OUT_PIN)] getNet]
    } else {
      set master_name [[$inst getMaster] getName]
      set pin [[$terminal getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> sub_index
      if {![dict exists $sub_levels $master_name $sub_index]} {
        error "chain $index enters [$inst getName] ($master_name) at $pin, whose chain is unknown"
      }
      set sub [dict get $sub_levels $master_name $sub_index]
      incr length [dict get $sub length]
      incr inversions [dict get $sub inversions]
      set port [clock_port [$inst findITerm [dict get $sub clock]]]
      set net [[$inst findITerm "$::env(SCAN_OUT_PORT)\[$sub_index\]"] getNet]
    }
    if {$port ni $clock_ports} {
      lappend clock_ports $port
    }
    if {[dict exists $chains $index clock] && [dict get $chains $index clock] ne $port} {
      error "chain $index mixes flops clocked from [dict get $chains $index clock] and $port"
    }
    dict set chains $index clock $port
    if {$net eq "NULL"} {
      error "chain $index stops at [$inst getName]"
    }
  }
  if {$end ne "$::env(SCAN_OUT_PORT)\[$index\]"} {
    error "chain $index ends on $end"
  }
  dict set chains $index length $length
  dict set chains $index inversions [expr {$inversions % 2}]
  puts "chain $index: $length flops ($flops at this level), clocked from [dict get $chains $index clock], [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
}
if {[dict size $chains] == 0} {
  error "no $::env(SCAN_IN_PORT) ports"
}

# write the chains for the next level
set file [open $work/chains.tcl w]
puts $file [list level $level chains $chains]
close $file

# write the netlist for the kit's models
# The kit ships RVT models only, and the LVT and SLVT cells have the same functions, so every cell is
# renamed to its RVT twin. Flip-flops go through a wrapper with 20 ps from clock to output, because the
# zero-delay clock tree would otherwise let a deeper branch sample its neighbour's new value.
write_verilog $work/$level.raw.v
set file [open $work/$level.raw.v]
set netlist [read $file]
close $file
regsub -all {\m((?:SDF|DFF)\w*?)_ASAP7_75t_(?:L|SL|R)\M} $netlist {\1_ASAP7_75t_R_delayed} netlist
regsub -all {_ASAP7_75t_(?:L|SL)\M} $netlist {_ASAP7_75t_R} netlist
set file [open $work/$level.v w]
puts -nonewline $file $netlist
close $file
file delete $work/$level.raw.v
puts "netlist written to $work/$level.v"

# write the flip-flop wrappers
set wrappers [open $work/delayed_flops.v w]
puts $wrappers "`timescale 1ns/1ps"
set wrapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^((?:SDF|DFF)\w*?)_ASAP7_75t_(?:L|SL|R)$} [$master getName] -> base] || $base in $wrapped} {
    continue
  }
  lappend wrapped $base
  set pins {}
  set declarations {}
  set connections {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    lappend pins $pin
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend declarations "  output $pin;" "  wire ${pin}_model;" "  assign #0.020 $pin = ${pin}_model;"
      lappend connections ".$pin\(${pin}_model\)"
    } else {
      lappend declarations "  input $pin;"
      lappend connections ".$pin\($pin\)"
    }
  }
  # Guard each wrapper, since a level and its sub-level write the same ones.
  puts $wrappers "`ifndef ${base}_DELAYED\n`define ${base}_DELAYED"
  puts $wrappers "module ${base}_ASAP7_75t_R_delayed ([join $pins {, }]);"
  puts $wrappers [join $declarations "\n"]
  puts $wrappers "  ${base}_ASAP7_75t_R model ([join $connections {, }]);"
  puts $wrappers "endmodule\n`endif\n"
}
close $wrappers
puts "flip-flop wrappers for [join $wrapped {, }]"

# Write a stub for each macro without a netlist. Its outputs are unknown, so no chain can depend on them.
set stubs [open $work/stubs.v w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] || [dict exists $sub_levels [$master getName]]} {
      continue
    }
    set ports [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$mterm getName]
      set bit -1
      regexp {^(.*)\[(\d+)\]$} $name -> name bit
      dict set ports $name direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
      dict set ports $name high [expr {[dict exists $ports $name high] ? max($bit, [dict get $ports $name high]) : $bit}]
    }
    puts $stubs "`ifndef [$master getName]_STUB\n`define [$master getName]_STUB"
    puts $stubs "module [$master getName] ([join [dict keys $ports] {, }]);"
    dict for {name port} $ports {
      set range [expr {[dict get $port high] >= 0 ? "\[[dict get $port high]:0\] " : ""}]
      puts $stubs "  [dict get $port direction] $range$name;"
      if {[dict get $port direction] eq "output"} {
        puts $stubs "  assign $name = 'bx;"
      }
    }
    puts $stubs "endmodule\n`endif\n"
  }
}
close $stubs

# collect the ports for the bench
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set ports $name direction [$bterm getIoType]
  dict set ports $name high [expr {[dict exists $ports $name high] ? max($bit, [dict get $ports $name high]) : $bit}]
}

# write the bench
set pattern_bits $::env(SCAN_PATTERN_BITS)
set longest [tcl::mathfunc::max {*}[lmap {index chain} $chains {dict get $chain length}]]
set edges [expr {$longest + $pattern_bits}]
set width [expr {[dict get $ports $::env(SCAN_IN_PORT) high] + 1}]
set bench [open $work/scan_shift_tb.v w]
puts $bench "`timescale 1ns/1ps
module scan_shift_tb;
  localparam int EDGES = $edges;
  localparam int PATTERN_BITS = $pattern_bits;
  reg shift_clock = 1'b0;
  reg \[$width-1:0\] scan_in = '0;
  wire \[$width-1:0\] scan_out;
  reg \[EDGES-1:0\] pattern \[$width\];
  int length \[$width\];
  reg inversion \[$width\];
  int compared \[$width\];
  int mismatches \[$width\];
  int failed = 0;
  reg \[31:0\] state;
"
set connections {}
dict for {name port} $ports {
  set high [dict get $port high]
  set bits [expr {$high + 1}]
  if {$name in $clock_ports} {
    lappend connections ".$name\(shift_clock\)"
  } elseif {$name eq $::env(SCAN_IN_PORT) || $name eq $::env(SCAN_OUT_PORT)} {
    lappend connections ".$name\($name\)"
  } elseif {$name in [list $::env(SCAN_ENABLE_PORT) $::env(SCAN_MODE_PORT)]} {
    lappend connections ".$name\(1'b1\)"
  } elseif {[dict get $port direction] eq "INPUT"} {
    lappend connections ".$name\({[expr {max(1, $bits)}]{1'bx}}\)"
  } else {
    lappend connections ".$name\(\)"
  }
}
puts $bench "  // design, with every functional input unknown
  $level dut (
    [join $connections ",\n    "]
  );
"
puts $bench "  // chain lengths and inversions from the netlist\n  initial begin"
for {set index 0} {$index < $width} {incr index} {
  if {[dict exists $chains $index]} {
    puts $bench "    length\[$index\] = [dict get $chains $index length];"
    puts $bench "    inversion\[$index\] = [dict get $chains $index inversions];"
  } else {
    puts $bench "    length\[$index\] = -1;"
  }
}
puts $bench {  end

  // shift clock at 100 MHz
  always #5 shift_clock = ~shift_clock;

  // shift and compare
  // Each bit enters at a falling edge, and the bit that entered L rising edges earlier is read at scan_out.
  initial begin
    for (int chain = 0; chain < $size(pattern); chain++) begin
      state = 32'h2545f491 + chain;
      for (int bit_index = 0; bit_index < EDGES; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int chain = 0; chain < $size(pattern); chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < $size(pattern); chain++) begin
        if (length[chain] > 0 && edge_count >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][edge_count - length[chain]] ^ inversion[chain])) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_count, scan_out[chain],
                       pattern[chain][edge_count - length[chain]] ^ inversion[chain]);
            end
            mismatches[chain]++;
          end
        end
        if (edge_count < EDGES) begin
          scan_in[chain] = pattern[chain][edge_count];
        end
      end
      if (edge_count % 1000 == 0) begin
        $display("shifted %0d of %0d edges", edge_count, EDGES);
        $fflush;
      end
    end
    for (int chain = 0; chain < $size(pattern); chain++) begin
      if (length[chain] < 0) begin
        $display("chain %0d: not traced", chain);
        failed++;
      end else if (compared[chain] < PATTERN_BITS || mismatches[chain] > 0) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain], mismatches[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits compared, all equal", chain, length[chain], compared[chain]);
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAILED: %0d of %0d chains", failed, $size(pattern));
    end else begin
      $display("SCAN SHIFT PASSED");
    end
    $finish;
  end

endmodule}
close $bench
puts "bench written to $work/scan_shift_tb.v: [dict size $chains] chains, $edges edges, clocks [join $clock_ports {, }]"
