# Before detailed routing of the top

# A database laid out before scan_out_gates.tcl renamed the chain's last net and buffered the scan outputs
# still has nets under the names of the scan output pins, which the Verilog writer joins to the pins, and
# scan outputs driven straight from their gates. Both are mended here, and on a newer database this script
# finds nothing to do.
source $::env(SHARED_FLOW_DIR)/port_net_names.tcl
source $::env(SHARED_FLOW_DIR)/port_buffers.tcl
set block [ord::get_db_block]
global_route -start_incremental
set added [buffer_output_ports $block $::env(TOP_PORT_BUFFER)]
if {[llength $added]} {
  # Legalize the new buffers only, a site clear on each side
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $added {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    dpl::set_padding_inst $inst 0 0
  }
  check_placement
  global_connect
}
global_route -end_incremental -verbose
