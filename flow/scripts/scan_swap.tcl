# Scan flop swap

# The kit's scan_replace fails on ASAP7, so each plain flop is rebuilt as its scan twin here.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# Collect the flops that have a scan twin
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub $::env(SCAN_FLOP_PATTERN) $master_name $::env(SCAN_FLOP_REPLACE) scan_name]} {
    lappend plain_flops [list $inst $scan_name]
  }
}
puts "Scan swap: [llength $plain_flops] flops to replace"

# Rebuild each flop with the same name and nets
foreach entry $plain_flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "Scan swap: no master $scan_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm $::env(SCAN_ENABLE_PIN)] connect $enable_net
}

# Report the result
set scan_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm $::env(SCAN_IN_PIN)] ne "NULL"} {
    incr scan_count
  }
}
puts "Scan swap: $scan_count scan flops, enable on $::env(SCAN_ENABLE_PORT)"
