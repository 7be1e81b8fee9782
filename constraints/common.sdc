source [file join $constraints boundary.sdc]

# design rules
# A weak gate on a band-to-tile wire left a 1.6 ns edge and took 1.3 ns on
# the pick loop at the slow corner, so data pins are held to 0.75 ns.
set_max_transition 0.75 [current_design]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tap_outside [at_mean_arrival tck]

source [file join $constraints channels.sdc]
source [file join $constraints tap.sdc]
source [file join $constraints test.sdc]
source [file join $constraints crossings.sdc]
