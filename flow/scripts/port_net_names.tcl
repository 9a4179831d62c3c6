# Port net names

# Rename every net that bears a port's name without being connected to that port
# A Verilog netlist names a port's bit and a net of the same name alike, so the writer joins the two. The
# scan output gates of the top used to leave the chain's last net under the name of its pin, and the written
# netlist then drove each scan output pin twice, once through the gate and once from the chain.
proc rename_port_named_nets {block} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} {
      continue
    }
    set new_name "${name}_int"
    regsub -all {[\[\]]} $new_name {_} new_name
    set suffix 0
    set unique $new_name
    while {[$block findNet $unique] ne "NULL"} {
      set unique "${new_name}_[incr suffix]"
    }
    if {![$net rename $unique]} {
      error "port net names: could not rename $name to $unique"
    }
    incr renamed
  }
  puts "port net names: $renamed nets that bore a port's name renamed"
  return $renamed
}

rename_port_named_nets [ord::get_db_block]
