# The last reroute of the global route stage takes nets that timing repair
# made, some of them between the band and a tile, round the SRAM strips,
# and no repair sees them after it: one trial of run 08 ended with 3.3 ns
# slews and -5.68 ns at the slow corner this way. The design is repaired
# once more on the routes as they stand, and the touched nets are routed
# again. Slews are repaired a fifth under the data slew limit, as in the
# other stages.
proc grt_slack { label } {
  estimate_parasitics -global_routing
  puts [format "global route %s: setup %.3f ns (total %.3f ns), hold %.3f ns" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# The first route after the tree, which the stage's repairs then follow,
# left a gcell edge over only where the router wrote its congestion report,
# one violation to an edge (the stage removes an old report before it).
set first_report $::global_route_congestion_report
set first_edges 0
if { [file exists $first_report] } {
  set stream [open $first_report]
  set first_edges [regexp -all -line {^violation type:} [read $stream]]
  close $stream
}
puts "route overflow: first route after the clock tree: $first_edges gcell edges"

grt_slack "before the last repair"
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental

# Each incremental session reroutes only the nets it touched, round the
# congestion that the others leave, and the stage's repairs raised the
# overflow from 2 edges after the first route to 33 (run 10). Every net is
# routed again once the cells are final.
clear_route_overflow
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
reroute_overflow "last route before detailed routing"
grt_slack "after the last repair"

write_def $::env(RESULTS_DIR)/5_1_grt.def
