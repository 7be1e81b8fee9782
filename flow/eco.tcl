source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_lead.tcl
load_design 6_final.odb 6_final.sdc

# timing on the routed layout, with the budgets counted from the tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "eco: before, setup %.3f ns (total %.3f ns), hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# A round: the fillers make way, repairs buffer and size, the touched cells
# are legalized and only the nets they changed are routed again.
remove_fillers
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
set added [expr { [llength [[ord::get_db_block] getInsts]] - $before }]
puts "eco: $added cells added"
detailed_route -output_drc $::env(ECO_REPORTS)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "eco: after, setup %.3f ns (total %.3f ns), hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_clock_lead $::env(ECO_REPORTS)/6_clock_lead.rpt
check_antennas -report_file $::env(ECO_REPORTS)/6_eco_antennas.log

write_db $::env(ECO_TO)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_TO)/6_1_fill.sdc
file copy -force $::env(ECO_TO)/6_1_fill.sdc $::env(ECO_TO)/6_final.sdc
