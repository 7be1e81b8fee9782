set constraints [file dirname [file normalize [info script]]]

set core_period 40.0
source [file join $constraints clocks.sdc]

# scan shift selects every scan data input and bypasses the reset synchronizer
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints common.sdc]
