name,figure,value
txd_lane,bench_resident_latency_cycles,14
txd_lane,bench_texels_per_cycle,8
txd_lane,cell_area_um2,5246.73
txd_lane,core_area_um2,19491.1
txd_lane,die_area_um2,20127.7
txd_lane,excepted_endpoints,0
txd_lane,exceptions,4
txd_lane,hold_slack_ns,0.009293
txd_lane,period_ns,1.176
txd_lane,power_mw,37.5648
txd_lane,setup_slack_ns,0.061067
txd_lane,synth_cells,28644
txd_lane,timed_endpoints,30896
txd_lane,wire_length_um,381108
txd_lane_eco,bench_resident_latency_cycles,14
txd_lane_eco,bench_texels_per_cycle,8
txd_lane_eco,cell_area_um2,5252.82
txd_lane_eco,core_area_um2,19491.1
txd_lane_eco,die_area_um2,20127.7
txd_lane_eco,excepted_endpoints,0
txd_lane_eco,exceptions,4
txd_lane_eco,hold_slack_ns,0.009802
txd_lane_eco,period_ns,1.176
txd_lane_eco,power_mw,37.5713
txd_lane_eco,setup_slack_ns,0.060216
txd_lane_eco,synth_cells,28704
txd_lane_eco,timed_endpoints,30896
txd_lane_eco,wire_length_um,381598
txd_lane_reset,bench_resident_latency_cycles,14
txd_lane_reset,bench_texels_per_cycle,8
txd_lane_reset,cell_area_um2,5252.82
txd_lane_reset,core_area_um2,19491.1
txd_lane_reset,die_area_um2,20127.7
txd_lane_reset,excepted_endpoints,0
txd_lane_reset,exceptions,4
txd_lane_reset,hold_slack_ns,0.009802
txd_lane_reset,period_ns,1.176
txd_lane_reset,power_mw,37.5713
txd_lane_reset,setup_slack_ns,0.060216
txd_lane_reset,synth_cells,28704
txd_lane_reset,timed_endpoints,30896
txd_lane_reset,wire_length_um,381598
txd_lane_spare,bench_resident_latency_cycles,14
txd_lane_spare,bench_texels_per_cycle,8
txd_lane_spare,cell_area_um2,5291.91
txd_lane_spare,core_area_um2,19491.1
txd_lane_spare,die_area_um2,20127.7
txd_lane_spare,excepted_endpoints,0
txd_lane_spare,exceptions,4
txd_lane_spare,hold_slack_ns,0.009801
txd_lane_spare,period_ns,1.176
txd_lane_spare,power_mw,37.5715
txd_lane_spare,setup_slack_ns,0.060211
txd_lane_spare,synth_cells,28704
txd_lane_spare,timed_endpoints,30896
txd_lane_spare,wire_length_um,381851
txd_top,bench_resident_latency_cycles,14
txd_top,bench_texels_per_cycle,8
txd_top,cell_area_um2,5970.85
txd_top,core_area_um2,119960
txd_top,die_area_um2,121474
txd_top,excepted_endpoints,860
txd_top,exceptions,48
txd_top,hold_slack_ns,0.007403
txd_top,max_delays_ns,1.176
txd_top,period_ns,1.176
txd_top,power_mw,198.899
txd_top,setup_slack_ns,0.043465
txd_top,synth_cells,23968
txd_top,timed_endpoints,35602
txd_top,wire_length_um,479592
txd_top_eco,bench_resident_latency_cycles,14
txd_top_eco,bench_texels_per_cycle,8
txd_top_eco,cell_area_um2,5970.85
txd_top_eco,core_area_um2,119960
txd_top_eco,die_area_um2,121474
txd_top_eco,excepted_endpoints,860
txd_top_eco,exceptions,48
txd_top_eco,hold_slack_ns,0.007403
txd_top_eco,max_delays_ns,1.176
txd_top_eco,period_ns,1.176
txd_top_eco,power_mw,198.925
txd_top_eco,setup_slack_ns,0.043615
txd_top_eco,synth_cells,23968
txd_top_eco,timed_endpoints,35602
txd_top_eco,wire_length_um,479592
txd_top_reset,bench_resident_latency_cycles,14
txd_top_reset,bench_texels_per_cycle,8
txd_top_reset,cell_area_um2,5971.55
txd_top_reset,core_area_um2,119960
txd_top_reset,die_area_um2,121474
txd_top_reset,excepted_endpoints,860
txd_top_reset,exceptions,48
txd_top_reset,hold_slack_ns,0.00741
txd_top_reset,max_delays_ns,1.176
txd_top_reset,period_ns,1.176
txd_top_reset,power_mw,198.925
txd_top_reset,setup_slack_ns,0.042371
txd_top_reset,synth_cells,23974
txd_top_reset,timed_endpoints,35602
txd_top_reset,wire_length_um,480047
txd_top_spare,bench_resident_latency_cycles,14
txd_top_spare,bench_texels_per_cycle,8
txd_top_spare,cell_area_um2,6040.35
txd_top_spare,core_area_um2,119960
txd_top_spare,die_area_um2,121474
txd_top_spare,excepted_endpoints,860
txd_top_spare,exceptions,48
txd_top_spare,hold_slack_ns,0.007403
txd_top_spare,max_delays_ns,1.176
txd_top_spare,period_ns,1.176
txd_top_spare,power_mw,198.926
txd_top_spare,setup_slack_ns,0.043606
txd_top_spare,synth_cells,23968
txd_top_spare,timed_endpoints,35602
txd_top_spare,wire_length_um,479973
