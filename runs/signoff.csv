name,figure,value
hailstone_sched,bench_accept_per_cycle,1
hailstone_sched,bench_accept_per_cycle_from_empty,1
hailstone_sched,bench_bank1_issue_per_cycle,0.1667
hailstone_sched,bench_bank2_issue_per_cycle,0.3333
hailstone_sched,bench_bank4_issue_per_cycle,0.6667
hailstone_sched,bench_bist_from_ns,8762
hailstone_sched,bench_bist_to_ns,12512
hailstone_sched,bench_cycles,24339
hailstone_sched,bench_eight_bank_accept_per_cycle,1
hailstone_sched,bench_eight_bank_issue_per_cycle,1
hailstone_sched,bench_issue_per_cycle,1
hailstone_sched,bench_issue_per_cycle_from_empty,0.9998
hailstone_sched,bench_latency_cycles,7
hailstone_sched,bench_workload_accept_per_cycle,0.9998
hailstone_sched,bench_workload_from_ns,2269
hailstone_sched,bench_workload_issue_per_cycle,0.9998
hailstone_sched,bench_workload_to_ns,27275
hailstone_sched,cell_area_um2,845060
hailstone_sched,core_area_um2,2.69308e+06
hailstone_sched,die_area_um2,2.90983e+06
hailstone_sched,excepted_endpoints,9992
hailstone_sched,exceptions,17
hailstone_sched,hold_slack_ns,0.139928
hailstone_sched,max_delays_ns,6.25
hailstone_sched,period_ns,6.25
hailstone_sched,power_mw,122.523
hailstone_sched,setup_slack_ns,0.284555
hailstone_sched,synth_cells,29746
hailstone_sched,timed_endpoints,75137
hailstone_sched,wire_length_um,3.91814e+06
