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
hailstone_sched,cell_area_um2,844690
hailstone_sched,core_area_um2,2.69308e+06
hailstone_sched,die_area_um2,2.90983e+06
hailstone_sched,excepted_endpoints,9928
hailstone_sched,exceptions,17
hailstone_sched,hold_slack_ns,0.139979
hailstone_sched,max_delays_ns,6.25
hailstone_sched,period_ns,6.25
hailstone_sched,power_mw,122.344
hailstone_sched,setup_slack_ns,0.307676
hailstone_sched,synth_cells,30063
hailstone_sched,timed_endpoints,75073
hailstone_sched,wire_length_um,4.0477e+06
hailstone_sched_q256,bench_accept_per_cycle,1
hailstone_sched_q256,bench_accept_per_cycle_from_empty,1
hailstone_sched_q256,bench_bank1_issue_per_cycle,0.1647
hailstone_sched_q256,bench_bank2_issue_per_cycle,0.333
hailstone_sched_q256,bench_bank4_issue_per_cycle,0.6667
hailstone_sched_q256,bench_bist_from_ns,8762
hailstone_sched_q256,bench_bist_to_ns,12512
hailstone_sched_q256,bench_cycles,61011
hailstone_sched_q256,bench_eight_bank_accept_per_cycle,1
hailstone_sched_q256,bench_eight_bank_issue_per_cycle,1
hailstone_sched_q256,bench_issue_per_cycle,1
hailstone_sched_q256,bench_issue_per_cycle_from_empty,0.999
hailstone_sched_q256,bench_latency_cycles,7
hailstone_sched_q256,bench_workload_accept_per_cycle,0.9998
hailstone_sched_q256,bench_workload_from_ns,2269
hailstone_sched_q256,bench_workload_issue_per_cycle,0.9998
hailstone_sched_q256,bench_workload_to_ns,27275
hailstone_sched_q256,cell_area_um2,869016
hailstone_sched_q256,core_area_um2,3.95099e+06
hailstone_sched_q256,die_area_um2,4.2118e+06
hailstone_sched_q256,excepted_endpoints,10576
hailstone_sched_q256,exceptions,17
hailstone_sched_q256,hold_slack_ns,0.12233
hailstone_sched_q256,max_delays_ns,6.25
hailstone_sched_q256,period_ns,6.25
hailstone_sched_q256,power_mw,156.011
hailstone_sched_q256,setup_slack_ns,0.268695
hailstone_sched_q256,synth_cells,30757
hailstone_sched_q256,timed_endpoints,77529
hailstone_sched_q256,wire_length_um,4.04962e+06
