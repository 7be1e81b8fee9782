# core_clk and tck are asynchronous. Every path between them ends on a
# synchronizer or on data that a synchronized flag qualifies, so it is bounded
# to one core period and its hold check is removed. The start bit leaves on
# the falling edge of tck. The fail flags change only as done rises and keep
# their value through a core reset, so they are still whenever the TAP's
# synchronized done is high.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# core_rst_n is asserted asynchronously and released through u_core_reset,
# or straight to the registers in test mode, so it gets the same bound
set_max_delay 6.25 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# trst_n resets the TAP asynchronously and is released with tms high, which
# keeps every TAP register at its reset value whatever tck does
set_max_delay 6.25 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
