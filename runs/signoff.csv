name,figure,value
hiz_slice,bench_cycles,5882
hiz_slice,bench_first_update_latency,10
hiz_slice,bench_hit_quads_per_cycle,1
hiz_slice,bench_workload_end_ns,5082
hiz_slice,bench_workload_start_ns,1082
hiz_slice,cell_area_um2,4421.17
hiz_slice,core_area_um2,13389.5
hiz_slice,die_area_um2,13640.6
hiz_slice,excepted_endpoints,0
hiz_slice,exceptions,2
hiz_slice,hold_slack_ns,0.006284
hiz_slice,period_ns,1
hiz_slice,power_mw,31.9814
hiz_slice,setup_slack_ns,0.034947
hiz_slice,synth_cells,23657
hiz_slice,timed_endpoints,22782
hiz_slice,wire_length_um,228332
