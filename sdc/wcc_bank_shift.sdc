# Bank partition, scan shift mode

set ::core_clock_period 10000

# Hold the scan controls active, because the tester shifts with both at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] wcc_bank.sdc]
