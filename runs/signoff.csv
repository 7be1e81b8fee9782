name,figure,value
hailstone_sched,bench_accept_per_cycle,1
hailstone_sched,bench_bist_from_ns,9004
hailstone_sched,bench_bist_to_ns,13288
hailstone_sched,bench_cycles,23092
hailstone_sched,bench_issue_per_cycle,1
hailstone_sched,bench_latency_cycles,7
hailstone_sched,bench_workload_from_ns,2556
hailstone_sched,bench_workload_to_ns,31123
hailstone_sched,cell_area_um2,929105
hailstone_sched,core_area_um2,2.89077e+06
hailstone_sched,die_area_um2,3.11494e+06
hailstone_sched,excepted_endpoints,9992
hailstone_sched,exceptions,17
hailstone_sched,hold_slack_ns,0.051993
hailstone_sched,max_delays_ns,7.14
hailstone_sched,period_ns,7.14
hailstone_sched,power_mw,117.041
hailstone_sched,setup_slack_ns,0.167111
hailstone_sched,synth_cells,34958
hailstone_sched,timed_endpoints,83137
hailstone_sched,wire_length_um,4.89345e+06
