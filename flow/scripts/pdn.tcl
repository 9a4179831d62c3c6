# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the strap pattern from the die origin
# VSS runs half a pitch after VDD, and each net is laid alone so that its last strap stays when its partner would not fit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width $::env(PDN_STRAP_WIDTH)
set strap_pitch $::env(PDN_STRAP_PITCH)
set power_offset [expr {$::env(PDN_STRAP_START) - $core_left}]
set ground_offset [expr {$power_offset + $strap_pitch / 2.0}]

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER) -width $strap_width -pitch $strap_pitch -offset $power_offset -nets VDD
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER) -width $strap_width -pitch $strap_pitch -offset $ground_offset -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $::env(PDN_STRAP_LAYER)]

# Join the SRAM supply pins to the straps
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo $::env(PDN_MACRO_HALO) -default
add_pdn_connect -grid sram -layers [list $::env(PDN_MACRO_LAYER) $::env(PDN_STRAP_LAYER)]
