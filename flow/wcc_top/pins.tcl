# Top pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_height [expr {[$die dy] / double($dbu)}]

# Center the host span on the north edge and the media span on the south edge, under the neighbors' ports.
set span 70.0
set low [format %.3f [expr {$die_center - $span / 2}]]
set high [format %.3f [expr {$die_center + $span / 2}]]
puts "host and media pins from $low to $high um"

# clock and reset at the north center
set clock_low [format %.3f [expr {$die_center - 2.0}]]
set clock_high [format %.3f [expr {$die_center + 2.0}]]
set_io_pin_constraint -region top:$clock_low-$clock_high -pin_names {clk rst_n}

# host interface
set_io_pin_constraint -region top:$low-$high -pin_names [get_ports host_*]

# media interface
set_io_pin_constraint -region bottom:$low-$high -pin_names [get_ports media_*]

# APB and scan on the west edge, which faces the west pin strip
set west_low 2.0
set west_high [format %.3f [expr {$die_height - 2.0}]]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names [get_ports {apb_* scan_*}]
