# Scan output gates

# Gate every scan output with scan_mode, beside its pin
# In functional mode scan_mode is held low, so the scan outputs stay low and carry no path. Ungated,
# the chain ends of banks 2 and 3 drove their pins on the west edge across three banks within a
# functional cycle, which missed setup by 107 ps after the tree (run top-cts-4) and by 556 ps in the
# placement repair of run top-place-13.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set mode_net [[$block findBTerm scan_mode] getNet]
if {$gate_master eq "NULL" || $mode_net eq "NULL"} {
  error "scan output gates: no AND2x2_ASAP7_75t_R or no scan_mode net"
}
set core [$block getCoreArea]
set gated 0
foreach bterm [$block getBTerms] {
  if {![regexp "^$::env(SCAN_OUT_PORT)\\\[(\[0-9\]+)\\\]\$" [$bterm getName] match index]} {
    continue
  }
  set chain_net [$bterm getNet]
  if {$chain_net eq "NULL"} {
    error "scan output gates: [$bterm getName] has no net"
  }

  # put the gate between the chain's net and the pin
  # The chain's net gives up the pin's name, which the Verilog writer would join to the pin.
  set pin_net [odb::dbNet_create $block "$::env(SCAN_OUT_PORT)_gated_$index"]
  set gate [odb::dbInst_create $block $gate_master "$::env(SCAN_OUT_PORT)_gate_$index"]
  $bterm disconnect
  $bterm connect $pin_net
  if {[$chain_net getName] eq [$bterm getName]} {
    $chain_net rename "$::env(SCAN_OUT_PORT)_chain_$index"
  }
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $pin_net

  # place it inside the core beside the pin
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$gate_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$gate_master getHeight], [$box yMin]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr gated
}
if {$gated == 0} {
  error "scan output gates: no $::env(SCAN_OUT_PORT) pins found"
}
puts "scan output gates: $gated outputs gated with scan_mode"

# No net may keep a port's name once the port has left it (port_net_names.tcl)
source $::env(SHARED_FLOW_DIR)/port_net_names.tcl

# Drive each scan output pin with a buffer, since sign-off wants one at every port that switches
source $::env(SHARED_FLOW_DIR)/port_buffers.tcl
buffer_output_ports $block $::env(TOP_PORT_BUFFER)
