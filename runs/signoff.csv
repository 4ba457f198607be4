name,figure,value
hiz,bench_cycles,5882
hiz,bench_first_update_latency,10
hiz,bench_hit_quads_per_cycle,1
hiz,bench_workload_end_ns,5082
hiz,bench_workload_start_ns,1082
hiz,cell_area_um2,4436.27
hiz,core_area_um2,7040.68
hiz,die_area_um2,62137.2
hiz,excepted_endpoints,952
hiz,exceptions,16
hiz,hold_slack_ns,0.009208
hiz,max_delays_ns,1
hiz,period_ns,1
hiz,power_mw,134.826
hiz,setup_slack_ns,0.049276
hiz,synth_cells,21102
hiz,timed_endpoints,28441
hiz,wire_length_um,234204
hiz_slice,bench_cycles,5882
hiz_slice,bench_first_update_latency,10
hiz_slice,bench_hit_quads_per_cycle,1
hiz_slice,bench_workload_end_ns,5082
hiz_slice,bench_workload_start_ns,1082
hiz_slice,cell_area_um2,4197.38
hiz_slice,core_area_um2,13389.5
hiz_slice,die_area_um2,13640.6
hiz_slice,excepted_endpoints,0
hiz_slice,exceptions,2
hiz_slice,hold_slack_ns,0.004358
hiz_slice,period_ns,1
hiz_slice,power_mw,32.0859
hiz_slice,setup_slack_ns,0.036399
hiz_slice,synth_cells,23505
hiz_slice,timed_endpoints,22846
hiz_slice,wire_length_um,234420
