name,figure,value
raisin_voq,bench_cycles_per_flit,16
raisin_voq,bench_idle_end_ns,2110
raisin_voq,bench_idle_start_ns,110
raisin_voq,bench_latency_cycles,12
raisin_voq,bench_workload_end_ns,1811
raisin_voq,bench_workload_start_ns,192
raisin_voq,cell_area_um2,19349.9
raisin_voq,core_area_um2,60097.8
raisin_voq,die_area_um2,62234.8
raisin_voq,excepted_endpoints,8
raisin_voq,exceptions,8
raisin_voq,hold_slack_ns,0.006849
raisin_voq,max_delays_ns,0.4
raisin_voq,period_ns,0.909
raisin_voq,power_mw,203.31
raisin_voq,setup_slack_ns,0.033429
raisin_voq,synth_cells,105590
raisin_voq,timed_endpoints,110148
raisin_voq,wire_length_um,1.42815e+06
raisin_voq_1200,bench_cycles_per_flit,16
raisin_voq_1200,bench_idle_end_ns,1933
raisin_voq_1200,bench_idle_start_ns,101
raisin_voq_1200,bench_latency_cycles,12
raisin_voq_1200,bench_workload_end_ns,1659
raisin_voq_1200,bench_workload_start_ns,176
raisin_voq_1200,cell_area_um2,20675
raisin_voq_1200,core_area_um2,61266.6
raisin_voq_1200,die_area_um2,63424.2
raisin_voq_1200,excepted_endpoints,8
raisin_voq_1200,exceptions,8
raisin_voq_1200,hold_slack_ns,0.004988
raisin_voq_1200,max_delays_ns,0.4
raisin_voq_1200,period_ns,0.833
raisin_voq_1200,power_mw,228.519
raisin_voq_1200,setup_slack_ns,0.004839
raisin_voq_1200,synth_cells,108844
raisin_voq_1200,timed_endpoints,114980
raisin_voq_1200,wire_length_um,1.52204e+06
raisin_voq_rev2,bench_cycles_per_flit,16
raisin_voq_rev2,bench_idle_end_ns,2110
raisin_voq_rev2,bench_idle_start_ns,110
raisin_voq_rev2,bench_latency_cycles,12
raisin_voq_rev2,bench_workload_end_ns,1811
raisin_voq_rev2,bench_workload_start_ns,192
raisin_voq_rev2,cell_area_um2,20666.6
raisin_voq_rev2,core_area_um2,61266.6
raisin_voq_rev2,die_area_um2,63424.2
raisin_voq_rev2,excepted_endpoints,8
raisin_voq_rev2,exceptions,8
raisin_voq_rev2,hold_slack_ns,0.004858
raisin_voq_rev2,max_delays_ns,0.4
raisin_voq_rev2,period_ns,0.909
raisin_voq_rev2,power_mw,209.067
raisin_voq_rev2,setup_slack_ns,0.036089
raisin_voq_rev2,synth_cells,108844
raisin_voq_rev2,timed_endpoints,114980
raisin_voq_rev2,wire_length_um,1.52189e+06
