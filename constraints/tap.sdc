# tms and tdi are launched on the falling edge of tck outside, so their
# maximum delay counts the half period ahead of the sampling edge
set_input_delay {*}$tap_outside -max 35.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.1 [get_ports {tms tdi}]

# tdo leaves on the falling edge and is sampled on the next rising edge
set_output_delay {*}$tap_outside -max 10.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]
