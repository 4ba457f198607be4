name,figure,value
hiz,bench_cycles,5882
hiz,bench_first_update_latency,10
hiz,bench_hit_quads_per_cycle,1
hiz,bench_workload_end_ns,5082
hiz,bench_workload_start_ns,1082
hiz,cell_area_um2,4454.79
hiz,core_area_um2,7040.68
hiz,die_area_um2,62137.2
hiz,excepted_endpoints,952
hiz,exceptions,16
hiz,hold_slack_ns,0.008854
hiz,max_delays_ns,1
hiz,period_ns,1
hiz,power_mw,134.953
hiz,setup_slack_ns,0.058912
hiz,synth_cells,21312
hiz,timed_endpoints,28468
hiz,wire_length_um,236662
hiz_1200,bench_cycles,5839
hiz_1200,bench_first_update_latency,10
hiz_1200,bench_hit_quads_per_cycle,1
hiz_1200,bench_workload_end_ns,4146.7
hiz_1200,bench_workload_start_ns,934.6
hiz_1200,cell_area_um2,4517.07
hiz_1200,core_area_um2,7040.68
hiz_1200,die_area_um2,62137.2
hiz_1200,excepted_endpoints,952
hiz_1200,exceptions,16
hiz_1200,hold_slack_ns,0.006662
hiz_1200,max_delays_ns,1
hiz_1200,period_ns,0.833
hiz_1200,power_mw,162.488
hiz_1200,setup_slack_ns,0.028704
hiz_1200,synth_cells,21310
hiz_1200,timed_endpoints,28468
hiz_1200,wire_length_um,235695
hiz_eco,bench_cycles,5882
hiz_eco,bench_first_update_latency,10
hiz_eco,bench_hit_quads_per_cycle,1
hiz_eco,bench_workload_end_ns,5082
hiz_eco,bench_workload_start_ns,1082
hiz_eco,cell_area_um2,4421.27
hiz_eco,core_area_um2,7040.68
hiz_eco,die_area_um2,62137.2
hiz_eco,excepted_endpoints,1080
hiz_eco,exceptions,16
hiz_eco,hold_slack_ns,0.01002
hiz_eco,max_delays_ns,1
hiz_eco,period_ns,1
hiz_eco,power_mw,134.808
hiz_eco,setup_slack_ns,0.057218
hiz_eco,synth_cells,21392
hiz_eco,timed_endpoints,28441
hiz_eco,wire_length_um,233214
hiz_eco3,bench_cycles,5882
hiz_eco3,bench_first_update_latency,10
hiz_eco3,bench_hit_quads_per_cycle,1
hiz_eco3,bench_workload_end_ns,5082
hiz_eco3,bench_workload_start_ns,1082
hiz_eco3,cell_area_um2,4421.27
hiz_eco3,core_area_um2,7040.68
hiz_eco3,die_area_um2,62137.2
hiz_eco3,excepted_endpoints,948
hiz_eco3,exceptions,16
hiz_eco3,hold_slack_ns,0.01002
hiz_eco3,max_delays_ns,1
hiz_eco3,period_ns,1
hiz_eco3,power_mw,134.808
hiz_eco3,setup_slack_ns,0.057209
hiz_eco3,synth_cells,21264
hiz_eco3,timed_endpoints,28441
hiz_eco3,wire_length_um,233276
hiz_eco3_1200,bench_cycles,5839
hiz_eco3_1200,bench_first_update_latency,10
hiz_eco3_1200,bench_hit_quads_per_cycle,1
hiz_eco3_1200,bench_workload_end_ns,4146.7
hiz_eco3_1200,bench_workload_start_ns,934.6
hiz_eco3_1200,cell_area_um2,4558.16
hiz_eco3_1200,core_area_um2,7040.68
hiz_eco3_1200,die_area_um2,62137.2
hiz_eco3_1200,excepted_endpoints,948
hiz_eco3_1200,exceptions,16
hiz_eco3_1200,hold_slack_ns,0.009169
hiz_eco3_1200,max_delays_ns,1
hiz_eco3_1200,period_ns,0.833
hiz_eco3_1200,power_mw,162.54
hiz_eco3_1200,setup_slack_ns,0.031889
hiz_eco3_1200,synth_cells,21526
hiz_eco3_1200,timed_endpoints,28441
hiz_eco3_1200,wire_length_um,236359
hiz_eco3_wide,bench_cycles,5882
hiz_eco3_wide,bench_first_update_latency,10
hiz_eco3_wide,bench_hit_quads_per_cycle,1
hiz_eco3_wide,bench_workload_end_ns,5082
hiz_eco3_wide,bench_workload_start_ns,1082
hiz_eco3_wide,cell_area_um2,4341.72
hiz_eco3_wide,core_area_um2,7036.42
hiz_eco3_wide,die_area_um2,61794.7
hiz_eco3_wide,excepted_endpoints,948
hiz_eco3_wide,exceptions,16
hiz_eco3_wide,hold_slack_ns,0.010684
hiz_eco3_wide,max_delays_ns,1
hiz_eco3_wide,period_ns,1
hiz_eco3_wide,power_mw,197.065
hiz_eco3_wide,setup_slack_ns,0.05515
hiz_eco3_wide,synth_cells,21264
hiz_eco3_wide,timed_endpoints,28441
hiz_eco3_wide,wire_length_um,182800
hiz_slice,bench_cycles,5882
hiz_slice,bench_first_update_latency,10
hiz_slice,bench_hit_quads_per_cycle,1
hiz_slice,bench_workload_end_ns,5082
hiz_slice,bench_workload_start_ns,1082
hiz_slice,cell_area_um2,4257.16
hiz_slice,core_area_um2,13389.5
hiz_slice,die_area_um2,13640.6
hiz_slice,excepted_endpoints,0
hiz_slice,exceptions,2
hiz_slice,hold_slack_ns,0.005552
hiz_slice,period_ns,1
hiz_slice,power_mw,32.0954
hiz_slice,setup_slack_ns,0.049064
hiz_slice,synth_cells,23505
hiz_slice,timed_endpoints,22846
hiz_slice,wire_length_um,234290
hiz_slice_1200,bench_cycles,5839
hiz_slice_1200,bench_first_update_latency,10
hiz_slice_1200,bench_hit_quads_per_cycle,1
hiz_slice_1200,bench_workload_end_ns,4146.7
hiz_slice_1200,bench_workload_start_ns,934.6
hiz_slice_1200,cell_area_um2,4324.46
hiz_slice_1200,core_area_um2,13389.5
hiz_slice_1200,die_area_um2,13640.6
hiz_slice_1200,excepted_endpoints,0
hiz_slice_1200,exceptions,2
hiz_slice_1200,hold_slack_ns,0.003272
hiz_slice_1200,period_ns,0.833
hiz_slice_1200,power_mw,38.6402
hiz_slice_1200,setup_slack_ns,0.036281
hiz_slice_1200,synth_cells,23520
hiz_slice_1200,timed_endpoints,22846
hiz_slice_1200,wire_length_um,232842
hiz_slice_wide,bench_cycles,5882
hiz_slice_wide,bench_first_update_latency,10
hiz_slice_wide,bench_hit_quads_per_cycle,1
hiz_slice_wide,bench_workload_end_ns,5082
hiz_slice_wide,bench_workload_start_ns,1082
hiz_slice_wide,cell_area_um2,4341.02
hiz_slice_wide,core_area_um2,13485.9
hiz_slice_wide,die_area_um2,13631.7
hiz_slice_wide,excepted_endpoints,0
hiz_slice_wide,exceptions,2
hiz_slice_wide,hold_slack_ns,0.005031
hiz_slice_wide,period_ns,1
hiz_slice_wide,power_mw,47.6915
hiz_slice_wide,setup_slack_ns,0.038715
hiz_slice_wide,synth_cells,24690
hiz_slice_wide,timed_endpoints,22926
hiz_slice_wide,wire_length_um,259465
hiz_wide,bench_cycles,5882
hiz_wide,bench_first_update_latency,10
hiz_wide,bench_hit_quads_per_cycle,1
hiz_wide,bench_workload_end_ns,5082
hiz_wide,bench_workload_start_ns,1082
hiz_wide,cell_area_um2,4342.93
hiz_wide,core_area_um2,7036.42
hiz_wide,die_area_um2,61794.7
hiz_wide,excepted_endpoints,952
hiz_wide,exceptions,16
hiz_wide,hold_slack_ns,0.005838
hiz_wide,max_delays_ns,1
hiz_wide,period_ns,1
hiz_wide,power_mw,197.081
hiz_wide,setup_slack_ns,0.06189
hiz_wide,synth_cells,21312
hiz_wide,timed_endpoints,28468
hiz_wide,wire_length_um,185324
