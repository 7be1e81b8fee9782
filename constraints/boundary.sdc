# west edge, request channel
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {req_valid req_op* req_source* req_rank req_bank* req_row* req_col* req_burst* req_tag*}]
set_load 0.020 [get_ports req_ready]

# east edge, command channel
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports cmd_ready]
set_load 0.010 [get_ports {cmd_valid cmd_rank cmd_bank* cmd_row* cmd_col* cmd_write cmd_activate cmd_burst* cmd_source* cmd_tag*}]

# north edge, status channel
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports sts_ready]
set_load 0.020 [get_ports {sts_valid sts_data*}]

# south edge, clocks
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk tck}]

# south edge, resets, TAP and test
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {core_rst_n trst_n tms tdi scan_en test_mode scan_in*}]
set_load 0.020 [get_ports {tdo scan_out*}]
