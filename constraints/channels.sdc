# request channel
set request_inputs [get_ports {req_valid req_op* req_source* req_rank req_bank* req_row* req_col* req_burst* req_tag*}]
set_input_delay {*}$core_outside -max 3.6 $request_inputs
set_input_delay {*}$core_outside -min 0.1 $request_inputs
set_output_delay {*}$core_outside -max 3.6 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports req_ready]

# command channel
set command_outputs [get_ports {cmd_valid cmd_rank cmd_bank* cmd_row* cmd_col* cmd_write cmd_activate cmd_burst* cmd_source* cmd_tag*}]
set_input_delay {*}$core_outside -max 2.9 [get_ports cmd_ready]
set_input_delay {*}$core_outside -min 0.1 [get_ports cmd_ready]
set_output_delay {*}$core_outside -max 2.9 $command_outputs
set_output_delay {*}$core_outside -min 0.0 $command_outputs

# status channel
set status_outputs [get_ports {sts_valid sts_data*}]
set_input_delay {*}$core_outside -max 3.6 [get_ports sts_ready]
set_input_delay {*}$core_outside -min 0.1 [get_ports sts_ready]
set_output_delay {*}$core_outside -max 3.6 $status_outputs
set_output_delay {*}$core_outside -min 0.0 $status_outputs
