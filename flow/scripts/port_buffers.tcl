# Output port buffers

# Put a buffer between every output port and a driver that is not a buffer, beside the port's pin
# Sign-off wants a buffer or a pad at each port that switches. The top's scan outputs are driven by their
# scan_mode gates and the bank's by the last flip-flop of each chain. Each new buffer stands at the pin,
# inside the core, and the next detailed placement legalizes it. Returns the new instances.
proc buffer_output_ports {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "port buffers: no master $master_name"
  }
  set core [$block getCoreArea]
  set added {}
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
    set buffer [odb::dbInst_create $block $master "${base}_port_buffer"]
    if {$buffer eq "NULL"} {
      error "port buffers: could not create the buffer of [$bterm getName]"
    }
    set inner [odb::dbNet_create $block "${base}_port_driver"]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  puts "port buffers: [llength $added] output ports buffered with $master_name"
  return $added
}
