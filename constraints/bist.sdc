set constraints [file dirname [file normalize [info script]]]

set core_period 6.25
source [file join $constraints clocks.sdc]

# memory test runs with the test inputs low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the test port select in u_mbist and its copies in the collars, which drive
# A_BIST_EN, stay high for a whole March run. They change only with idle
# cycles around them, and the functional mode times those changes.
set_case_analysis 1 [get_pins {*u_mbist.bist_enable_q*/Q *.u_collar.bist_enable_q*/Q}]

source [file join $constraints common.sdc]
