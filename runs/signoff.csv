name,figure,value
raisin_voq,bench_cycles_per_flit,16
raisin_voq,bench_idle_end_ns,2110
raisin_voq,bench_idle_start_ns,110
raisin_voq,bench_latency_cycles,12
raisin_voq,bench_workload_end_ns,1811
raisin_voq,bench_workload_start_ns,192
raisin_voq,cell_area_um2,19364
raisin_voq,core_area_um2,60097.8
raisin_voq,die_area_um2,62234.8
raisin_voq,excepted_endpoints,8
raisin_voq,exceptions,8
raisin_voq,hold_slack_ns,0.006653
raisin_voq,max_delays_ns,0.4
raisin_voq,period_ns,0.909
raisin_voq,power_mw,203.406
raisin_voq,setup_slack_ns,0.032902
raisin_voq,synth_cells,105590
raisin_voq,timed_endpoints,110148
raisin_voq,wire_length_um,1.42871e+06
raisin_voq_1200,bench_cycles_per_flit,16
raisin_voq_1200,bench_idle_end_ns,1933
raisin_voq_1200,bench_idle_start_ns,101
raisin_voq_1200,bench_latency_cycles,12
raisin_voq_1200,bench_workload_end_ns,1659
raisin_voq_1200,bench_workload_start_ns,176
raisin_voq_1200,cell_area_um2,21043
raisin_voq_1200,core_area_um2,61279.7
raisin_voq_1200,die_area_um2,63437.6
raisin_voq_1200,excepted_endpoints,8
raisin_voq_1200,exceptions,8
raisin_voq_1200,hold_slack_ns,0.009471
raisin_voq_1200,max_delays_ns,0.4
raisin_voq_1200,period_ns,0.833
raisin_voq_1200,power_mw,230.233
raisin_voq_1200,setup_slack_ns,0.008827
raisin_voq_1200,synth_cells,108496
raisin_voq_1200,timed_endpoints,115108
raisin_voq_1200,wire_length_um,1.52019e+06
raisin_voq_rev2,bench_cycles_per_flit,16
raisin_voq_rev2,bench_idle_end_ns,2110
raisin_voq_rev2,bench_idle_start_ns,110
raisin_voq_rev2,bench_latency_cycles,12
raisin_voq_rev2,bench_workload_end_ns,1811
raisin_voq_rev2,bench_workload_start_ns,192
raisin_voq_rev2,cell_area_um2,21037.3
raisin_voq_rev2,core_area_um2,61279.7
raisin_voq_rev2,die_area_um2,63437.6
raisin_voq_rev2,excepted_endpoints,8
raisin_voq_rev2,exceptions,8
raisin_voq_rev2,hold_slack_ns,0.009471
raisin_voq_rev2,max_delays_ns,0.4
raisin_voq_rev2,period_ns,0.909
raisin_voq_rev2,power_mw,210.603
raisin_voq_rev2,setup_slack_ns,0.011972
raisin_voq_rev2,synth_cells,108496
raisin_voq_rev2,timed_endpoints,115108
raisin_voq_rev2,wire_length_um,1.51994e+06
