create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock-path slew, met by the tree at the slow corner; sharp edges also keep
# the SRAM's input hold near its table minimum
set_max_transition 0.3 -clock_path [all_clocks]
