source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion \
  -congestion_iterations 20 -verbose

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_grt.def
write_guides $::env(RESULTS_DIR)/5_1_grt.guide

estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report
puts [format "global route: worst slack %.3f ns, total negative slack %.3f ns" \
  [worst_slack -max] [total_negative_slack -max]]
