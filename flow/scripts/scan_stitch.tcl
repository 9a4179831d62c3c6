# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_width [expr {$::env(SCAN_BIN_UM) * $dbu}]

# Follow a port's net through port buffers to the net that the chain uses
proc scan_port_net {bterm direction} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        continue
      }
      if {$direction eq "in" && [$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

# Give a pin a net of its own if it has none
proc scan_pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

source [file join $::env(SHARED_FLOW_DIR) scan_order.tcl]

# Group the chains by clock
set chains [dict create]
foreach {index clock} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $index
}

dict for {clock indices} $chains {
  # Collect the scan flops of this clock with their places
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm $::env(SCAN_IN_PIN)] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set chain_count [llength $indices]
  puts "Scan stitch: [llength $flops] flops of $clock on $chain_count chains"

  # Cut the flops into bands of equal count, one chain each, lowest chain at the south
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
    set order [scan_band_order [lrange $flops $first $last] $bin_width]
    set index [lindex $indices $chain]

    # Leave a chain without flops on its tie, so that the scan shift test reports it
    if {[llength $order] == 0} {
      puts "Scan stitch: chain $index has no $clock flops and is left unstitched"
      continue
    }

    # Keep a synchronizer's first stage off the chain's end
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $::env(SCAN_NO_END_PATTERN) [[lindex $order $end 2] getName]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set keeper [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $keeper
    }

    # Link scan in, each flop's output to the next flop's scan input, and scan out
    set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    set source [scan_port_net $in_port in]
    foreach flop $order {
      set inst [lindex $flop 2]
      set scan_in_pin [$inst findITerm $::env(SCAN_IN_PIN)]
      $scan_in_pin disconnect
      $scan_in_pin connect $source
      set source [scan_pin_net [$inst findITerm $::env(SCAN_OUT_PIN)] "[$inst getName]_scan"]
    }

    # Move the scan output from its tie to the last flop
    set out_net [scan_port_net $out_port out]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[llength [[$tie getMaster] getMTerms]] <= 3} {
          odb::dbInst_destroy $tie
        }
      }
    }
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $source
    }
    foreach bterm [$out_net getBTerms] {
      $bterm disconnect
      $bterm connect $source
    }
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
    puts "Scan stitch: chain $index holds [llength $order] flops, ends on [[lindex $order end 2] getName]"
  }
}
