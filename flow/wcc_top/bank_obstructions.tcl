# Bank M5 routing blockages

# Close M5 over every bank with a routing blockage of the bank's own obstruction box
# The top reads a copy of the bank's LEF without the M5 obstruction (flow/top.mk), because the global
# router takes a hard macro's M5 obstruction as a loss of about 45% of the M6 tracks above it, and M6 is
# the only east-west layer over the banks. The box is that of the bank's M4 obstruction, which is the
# same as its M5 one.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set master [[ord::get_db] findMaster wcc_bank]
if {$master eq "NULL"} {
  error "bank blockages: no wcc_bank master"
}

set template ""
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  switch -- [$layer getName] {
    M4 {
      set template [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    M5 {
      error "bank blockages: the bank master still has its M5 obstruction, so the top read the bank's own LEF"
    }
  }
}
if {$template eq ""} {
  error "bank blockages: the bank master has no M4 obstruction"
}
lassign $template x0 y0 x1 y1

set added 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set box [$inst getBBox]
  set width [$master getWidth]
  switch -- [$inst getOrient] {
    R0 {
      set left [expr {[$box xMin] + $x0}]
      set right [expr {[$box xMin] + $x1}]
    }
    MY {
      set left [expr {[$box xMin] + $width - $x1}]
      set right [expr {[$box xMin] + $width - $x0}]
    }
    default {
      error "bank blockages: [$inst getName] is [$inst getOrient], only R0 and MY are handled"
    }
  }
  odb::dbObstruction_create $block $m5 $left [expr {[$box yMin] + $y0}] $right [expr {[$box yMin] + $y1}]
  incr added
}
if {$added != 4} {
  error "bank blockages: $added banks found, 4 expected"
}
puts "bank blockages: M5 closed over $added banks"
