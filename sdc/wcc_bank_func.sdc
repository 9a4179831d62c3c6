# Bank partition, functional mode

set ::core_clock_period 1176

# Hold the scan controls inactive, because the top drives them low outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] wcc_bank.sdc]
