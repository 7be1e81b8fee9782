set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# scan flops are swapped in after the floorplan, so plain flops are mapped here
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_reset_inputs {core_rst_n trst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top
set sdc_dirs {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_dirs -read_dir $folder
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -seed $::env(SYNTH_SEED) -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.txt
report_design_area
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
report_wns
report_tns
