set constraints [file dirname [file normalize [info script]]]

set core_period 6.25
source [file join $constraints clocks.sdc]

# scan capture runs the functional paths at speed with the reset bypass on
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints common.sdc]
