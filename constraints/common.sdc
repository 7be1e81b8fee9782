source [file join $constraints boundary.sdc]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tap_outside [at_mean_arrival tck]

source [file join $constraints channels.sdc]
source [file join $constraints tap.sdc]
source [file join $constraints test.sdc]
source [file join $constraints crossings.sdc]
