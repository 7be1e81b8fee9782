# scan chains 0 to 7
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3.6 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.1 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.6 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# scan chain 8
set_input_delay {*}$tap_outside -max 3.6 [get_ports {scan_in[8]}]
set_input_delay {*}$tap_outside -min 0.1 [get_ports {scan_in[8]}]
set_output_delay {*}$tap_outside -max 3.6 [get_ports {scan_out[8]}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {scan_out[8]}]

# scan enable, constant in every sign-off mode and timed only in the flow,
# which leaves it free
set_input_delay {*}$core_outside -max 3.6 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.1 [get_ports scan_en]
