name,figure,value
mxu_cluster,bench_columns,8
mxu_cluster,bench_cycles,19340
mxu_cluster,bench_latency_cycles,35
mxu_cluster,bench_latency_layer_cycles,64
mxu_cluster,bench_layer_macs_per_cycle,169.37
mxu_cluster,bench_layer_macs_per_cycle_formula,168.74
mxu_cluster,bench_macs_per_cycle,256
mxu_cluster,bench_streamed_k1028_p4_bound,32
mxu_cluster,bench_streamed_k1028_p4_macs_per_cycle,18.6
mxu_cluster,bench_streamed_k1028_p64_bound,256
mxu_cluster,bench_streamed_k1028_p64_macs_per_cycle,241.76
mxu_cluster,bench_streamed_k1028_p8_bound,64
mxu_cluster,bench_streamed_k1028_p8_macs_per_cycle,72.37
mxu_cluster,bench_streamed_k1152_p32_bound,256
mxu_cluster,bench_streamed_k1152_p32_macs_per_cycle,204.6
mxu_cluster,bench_streamed_k1152_p8_bound,64
mxu_cluster,bench_streamed_k1152_p8_macs_per_cycle,36.51
mxu_cluster,bench_streamed_k4096_p32_bound,256
mxu_cluster,bench_streamed_k4096_p32_macs_per_cycle,256
mxu_cluster,bench_window_end_ns,19053
mxu_cluster,bench_window_start_ns,6671
mxu_cluster,cell_area_um2,4319.51
mxu_cluster,core_area_um2,136027
mxu_cluster,die_area_um2,223821
mxu_cluster,excepted_endpoints,8044
mxu_cluster,exceptions,12
mxu_cluster,hold_slack_ns,0.007761
mxu_cluster,macs_per_cycle_per_column,32
mxu_cluster,max_delays_ns,16
mxu_cluster,period_ns,1
mxu_cluster,power_mw,705.683
mxu_cluster,setup_slack_ns,0.021607
mxu_cluster,synth_cells,19166
mxu_cluster,timed_endpoints,22970
mxu_cluster,wire_length_um,393041
mxu_cluster_b0,bench_columns,8
mxu_cluster_b0,bench_cycles,19340
mxu_cluster_b0,bench_latency_cycles,35
mxu_cluster_b0,bench_latency_layer_cycles,64
mxu_cluster_b0,bench_layer_macs_per_cycle,169.37
mxu_cluster_b0,bench_layer_macs_per_cycle_formula,168.74
mxu_cluster_b0,bench_macs_per_cycle,256
mxu_cluster_b0,bench_streamed_k1028_p4_bound,32
mxu_cluster_b0,bench_streamed_k1028_p4_macs_per_cycle,18.6
mxu_cluster_b0,bench_streamed_k1028_p64_bound,256
mxu_cluster_b0,bench_streamed_k1028_p64_macs_per_cycle,241.76
mxu_cluster_b0,bench_streamed_k1028_p8_bound,64
mxu_cluster_b0,bench_streamed_k1028_p8_macs_per_cycle,72.37
mxu_cluster_b0,bench_streamed_k1152_p32_bound,256
mxu_cluster_b0,bench_streamed_k1152_p32_macs_per_cycle,204.6
mxu_cluster_b0,bench_streamed_k1152_p8_bound,64
mxu_cluster_b0,bench_streamed_k1152_p8_macs_per_cycle,36.51
mxu_cluster_b0,bench_streamed_k4096_p32_bound,256
mxu_cluster_b0,bench_streamed_k4096_p32_macs_per_cycle,256
mxu_cluster_b0,bench_window_end_ns,19053
mxu_cluster_b0,bench_window_start_ns,6671
mxu_cluster_b0,cell_area_um2,4319.63
mxu_cluster_b0,core_area_um2,136027
mxu_cluster_b0,die_area_um2,223821
mxu_cluster_b0,excepted_endpoints,8044
mxu_cluster_b0,exceptions,12
mxu_cluster_b0,hold_slack_ns,0.002761
mxu_cluster_b0,macs_per_cycle_per_column,32
mxu_cluster_b0,max_delays_ns,16
mxu_cluster_b0,period_ns,1
mxu_cluster_b0,power_mw,705.757
mxu_cluster_b0,setup_slack_ns,0.021607
mxu_cluster_b0,synth_cells,31473
mxu_cluster_b0,timed_endpoints,22970
mxu_cluster_b0,wire_length_um,393043
mxu_cluster_b1,bench_columns,8
mxu_cluster_b1,bench_cycles,19340
mxu_cluster_b1,bench_latency_cycles,35
mxu_cluster_b1,bench_latency_layer_cycles,64
mxu_cluster_b1,bench_layer_macs_per_cycle,169.37
mxu_cluster_b1,bench_layer_macs_per_cycle_formula,168.74
mxu_cluster_b1,bench_macs_per_cycle,256
mxu_cluster_b1,bench_streamed_k1028_p4_bound,32
mxu_cluster_b1,bench_streamed_k1028_p4_macs_per_cycle,18.6
mxu_cluster_b1,bench_streamed_k1028_p64_bound,256
mxu_cluster_b1,bench_streamed_k1028_p64_macs_per_cycle,241.76
mxu_cluster_b1,bench_streamed_k1028_p8_bound,64
mxu_cluster_b1,bench_streamed_k1028_p8_macs_per_cycle,72.37
mxu_cluster_b1,bench_streamed_k1152_p32_bound,256
mxu_cluster_b1,bench_streamed_k1152_p32_macs_per_cycle,204.6
mxu_cluster_b1,bench_streamed_k1152_p8_bound,64
mxu_cluster_b1,bench_streamed_k1152_p8_macs_per_cycle,36.51
mxu_cluster_b1,bench_streamed_k4096_p32_bound,256
mxu_cluster_b1,bench_streamed_k4096_p32_macs_per_cycle,256
mxu_cluster_b1,bench_window_end_ns,19053
mxu_cluster_b1,bench_window_start_ns,6671
mxu_cluster_b1,cell_area_um2,4333.74
mxu_cluster_b1,core_area_um2,136027
mxu_cluster_b1,die_area_um2,223821
mxu_cluster_b1,excepted_endpoints,8170
mxu_cluster_b1,exceptions,12
mxu_cluster_b1,hold_slack_ns,0.003205
mxu_cluster_b1,macs_per_cycle_per_column,32
mxu_cluster_b1,max_delays_ns,16
mxu_cluster_b1,period_ns,1
mxu_cluster_b1,power_mw,705.762
mxu_cluster_b1,setup_slack_ns,0.019404
mxu_cluster_b1,synth_cells,19303
mxu_cluster_b1,timed_endpoints,22970
mxu_cluster_b1,wire_length_um,394622
mxu_cluster_b2,bench_columns,8
mxu_cluster_b2,bench_cycles,19340
mxu_cluster_b2,bench_latency_cycles,35
mxu_cluster_b2,bench_latency_layer_cycles,64
mxu_cluster_b2,bench_layer_macs_per_cycle,169.37
mxu_cluster_b2,bench_layer_macs_per_cycle_formula,168.74
mxu_cluster_b2,bench_macs_per_cycle,256
mxu_cluster_b2,bench_streamed_k1028_p4_bound,32
mxu_cluster_b2,bench_streamed_k1028_p4_macs_per_cycle,18.6
mxu_cluster_b2,bench_streamed_k1028_p64_bound,256
mxu_cluster_b2,bench_streamed_k1028_p64_macs_per_cycle,241.76
mxu_cluster_b2,bench_streamed_k1028_p8_bound,64
mxu_cluster_b2,bench_streamed_k1028_p8_macs_per_cycle,72.37
mxu_cluster_b2,bench_streamed_k1152_p32_bound,256
mxu_cluster_b2,bench_streamed_k1152_p32_macs_per_cycle,204.6
mxu_cluster_b2,bench_streamed_k1152_p8_bound,64
mxu_cluster_b2,bench_streamed_k1152_p8_macs_per_cycle,36.51
mxu_cluster_b2,bench_streamed_k4096_p32_bound,256
mxu_cluster_b2,bench_streamed_k4096_p32_macs_per_cycle,256
mxu_cluster_b2,bench_window_end_ns,19053
mxu_cluster_b2,bench_window_start_ns,6671
mxu_cluster_b2,cell_area_um2,4504.86
mxu_cluster_b2,core_area_um2,136027
mxu_cluster_b2,die_area_um2,223821
mxu_cluster_b2,excepted_endpoints,8170
mxu_cluster_b2,exceptions,12
mxu_cluster_b2,hold_slack_ns,0.003199
mxu_cluster_b2,macs_per_cycle_per_column,32
mxu_cluster_b2,max_delays_ns,16
mxu_cluster_b2,period_ns,1
mxu_cluster_b2,power_mw,705.775
mxu_cluster_b2,setup_slack_ns,0.019412
mxu_cluster_b2,synth_cells,19303
mxu_cluster_b2,timed_endpoints,22970
mxu_cluster_b2,wire_length_um,395530
mxu_cluster_c0,bench_columns,8
mxu_cluster_c0,bench_cycles,19340
mxu_cluster_c0,bench_latency_cycles,35
mxu_cluster_c0,bench_latency_layer_cycles,64
mxu_cluster_c0,bench_layer_macs_per_cycle,169.37
mxu_cluster_c0,bench_layer_macs_per_cycle_formula,168.74
mxu_cluster_c0,bench_macs_per_cycle,256
mxu_cluster_c0,bench_streamed_k1028_p4_bound,32
mxu_cluster_c0,bench_streamed_k1028_p4_macs_per_cycle,18.6
mxu_cluster_c0,bench_streamed_k1028_p64_bound,256
mxu_cluster_c0,bench_streamed_k1028_p64_macs_per_cycle,241.76
mxu_cluster_c0,bench_streamed_k1028_p8_bound,64
mxu_cluster_c0,bench_streamed_k1028_p8_macs_per_cycle,72.37
mxu_cluster_c0,bench_streamed_k1152_p32_bound,256
mxu_cluster_c0,bench_streamed_k1152_p32_macs_per_cycle,204.6
mxu_cluster_c0,bench_streamed_k1152_p8_bound,64
mxu_cluster_c0,bench_streamed_k1152_p8_macs_per_cycle,36.51
mxu_cluster_c0,bench_streamed_k4096_p32_bound,256
mxu_cluster_c0,bench_streamed_k4096_p32_macs_per_cycle,256
mxu_cluster_c0,bench_window_end_ns,19053
mxu_cluster_c0,bench_window_start_ns,6671
mxu_cluster_c0,cell_area_um2,4504.86
mxu_cluster_c0,core_area_um2,136027
mxu_cluster_c0,die_area_um2,223821
mxu_cluster_c0,excepted_endpoints,8170
mxu_cluster_c0,exceptions,12
mxu_cluster_c0,hold_slack_ns,0.003199
mxu_cluster_c0,macs_per_cycle_per_column,32
mxu_cluster_c0,max_delays_ns,16
mxu_cluster_c0,period_ns,1
mxu_cluster_c0,power_mw,705.775
mxu_cluster_c0,setup_slack_ns,0.019412
mxu_cluster_c0,synth_cells,19177
mxu_cluster_c0,timed_endpoints,22970
mxu_cluster_c0,wire_length_um,395534
mxu_tile,bench_columns,8
mxu_tile,bench_cycles,19340
mxu_tile,bench_latency_cycles,35
mxu_tile,bench_latency_layer_cycles,64
mxu_tile,bench_layer_macs_per_cycle,169.37
mxu_tile,bench_layer_macs_per_cycle_formula,168.74
mxu_tile,bench_macs_per_cycle,256
mxu_tile,bench_streamed_k1028_p4_bound,32
mxu_tile,bench_streamed_k1028_p4_macs_per_cycle,18.6
mxu_tile,bench_streamed_k1028_p64_bound,256
mxu_tile,bench_streamed_k1028_p64_macs_per_cycle,241.76
mxu_tile,bench_streamed_k1028_p8_bound,64
mxu_tile,bench_streamed_k1028_p8_macs_per_cycle,72.37
mxu_tile,bench_streamed_k1152_p32_bound,256
mxu_tile,bench_streamed_k1152_p32_macs_per_cycle,204.6
mxu_tile,bench_streamed_k1152_p8_bound,64
mxu_tile,bench_streamed_k1152_p8_macs_per_cycle,36.51
mxu_tile,bench_streamed_k4096_p32_bound,256
mxu_tile,bench_streamed_k4096_p32_macs_per_cycle,256
mxu_tile,bench_window_end_ns,19053
mxu_tile,bench_window_start_ns,6671
mxu_tile,cell_area_um2,3498.66
mxu_tile,core_area_um2,14326.3
mxu_tile,die_area_um2,14866.4
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,4
mxu_tile,hold_slack_ns,0.010573
mxu_tile,period_ns,1
mxu_tile,power_mw,86.7609
mxu_tile,setup_slack_ns,0.033467
mxu_tile,synth_cells,19978
mxu_tile,timed_endpoints,18976
mxu_tile,wire_length_um,134129
mxu_tile_b0,bench_columns,8
mxu_tile_b0,bench_cycles,19340
mxu_tile_b0,bench_latency_cycles,35
mxu_tile_b0,bench_latency_layer_cycles,64
mxu_tile_b0,bench_layer_macs_per_cycle,169.37
mxu_tile_b0,bench_layer_macs_per_cycle_formula,168.74
mxu_tile_b0,bench_macs_per_cycle,256
mxu_tile_b0,bench_streamed_k1028_p4_bound,32
mxu_tile_b0,bench_streamed_k1028_p4_macs_per_cycle,18.6
mxu_tile_b0,bench_streamed_k1028_p64_bound,256
mxu_tile_b0,bench_streamed_k1028_p64_macs_per_cycle,241.76
mxu_tile_b0,bench_streamed_k1028_p8_bound,64
mxu_tile_b0,bench_streamed_k1028_p8_macs_per_cycle,72.37
mxu_tile_b0,bench_streamed_k1152_p32_bound,256
mxu_tile_b0,bench_streamed_k1152_p32_macs_per_cycle,204.6
mxu_tile_b0,bench_streamed_k1152_p8_bound,64
mxu_tile_b0,bench_streamed_k1152_p8_macs_per_cycle,36.51
mxu_tile_b0,bench_streamed_k4096_p32_bound,256
mxu_tile_b0,bench_streamed_k4096_p32_macs_per_cycle,256
mxu_tile_b0,bench_window_end_ns,19053
mxu_tile_b0,bench_window_start_ns,6671
mxu_tile_b0,cell_area_um2,3507.8
mxu_tile_b0,core_area_um2,14326.3
mxu_tile_b0,die_area_um2,14866.4
mxu_tile_b0,excepted_endpoints,0
mxu_tile_b0,exceptions,4
mxu_tile_b0,hold_slack_ns,0.00557
mxu_tile_b0,period_ns,1
mxu_tile_b0,power_mw,86.7703
mxu_tile_b0,setup_slack_ns,0.033825
mxu_tile_b0,synth_cells,23501
mxu_tile_b0,timed_endpoints,18976
mxu_tile_b0,wire_length_um,134169
mxu_tile_b2,bench_columns,8
mxu_tile_b2,bench_cycles,19340
mxu_tile_b2,bench_latency_cycles,35
mxu_tile_b2,bench_latency_layer_cycles,64
mxu_tile_b2,bench_layer_macs_per_cycle,169.37
mxu_tile_b2,bench_layer_macs_per_cycle_formula,168.74
mxu_tile_b2,bench_macs_per_cycle,256
mxu_tile_b2,bench_streamed_k1028_p4_bound,32
mxu_tile_b2,bench_streamed_k1028_p4_macs_per_cycle,18.6
mxu_tile_b2,bench_streamed_k1028_p64_bound,256
mxu_tile_b2,bench_streamed_k1028_p64_macs_per_cycle,241.76
mxu_tile_b2,bench_streamed_k1028_p8_bound,64
mxu_tile_b2,bench_streamed_k1028_p8_macs_per_cycle,72.37
mxu_tile_b2,bench_streamed_k1152_p32_bound,256
mxu_tile_b2,bench_streamed_k1152_p32_macs_per_cycle,204.6
mxu_tile_b2,bench_streamed_k1152_p8_bound,64
mxu_tile_b2,bench_streamed_k1152_p8_macs_per_cycle,36.51
mxu_tile_b2,bench_streamed_k4096_p32_bound,256
mxu_tile_b2,bench_streamed_k4096_p32_macs_per_cycle,256
mxu_tile_b2,bench_window_end_ns,19053
mxu_tile_b2,bench_window_start_ns,6671
mxu_tile_b2,cell_area_um2,3568.34
mxu_tile_b2,core_area_um2,14326.3
mxu_tile_b2,die_area_um2,14866.4
mxu_tile_b2,excepted_endpoints,0
mxu_tile_b2,exceptions,4
mxu_tile_b2,hold_slack_ns,0.005652
mxu_tile_b2,period_ns,1
mxu_tile_b2,power_mw,86.7716
mxu_tile_b2,setup_slack_ns,0.033825
mxu_tile_b2,synth_cells,23639
mxu_tile_b2,timed_endpoints,18976
mxu_tile_b2,wire_length_um,134563
