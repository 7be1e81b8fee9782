create_clock -name clk -period 10.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports {en se rst_n d}]
set_output_delay -clock clk 1.0 [get_ports q]
