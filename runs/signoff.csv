name,figure,value
dfe_lane,bench_cycles,12129
dfe_lane,bench_latency_cycles,10
dfe_lane,bench_raw_latency_cycles,2
dfe_lane,bench_symbols_per_cycle,48
dfe_lane,cell_area_um2,2828.72
dfe_lane,core_area_um2,63894.3
dfe_lane,die_area_um2,63894.3
dfe_lane,excepted_endpoints,3530
dfe_lane,exceptions,30
dfe_lane,hold_slack_ns,0.008132
dfe_lane,max_delays_ns,14.9033
dfe_lane,period_ns,0.9033
dfe_lane,power_mw,111.642
dfe_lane,setup_slack_ns,0.023638
dfe_lane,synth_cells,9415
dfe_lane,timed_endpoints,14756
dfe_lane,wire_length_um,460067
dfe_lane_eco,bench_cycles,12129
dfe_lane_eco,bench_latency_cycles,10
dfe_lane_eco,bench_raw_latency_cycles,2
dfe_lane_eco,bench_symbols_per_cycle,48
dfe_lane_eco,cell_area_um2,2877.74
dfe_lane_eco,core_area_um2,63894.3
dfe_lane_eco,die_area_um2,63894.3
dfe_lane_eco,excepted_endpoints,3530
dfe_lane_eco,exceptions,30
dfe_lane_eco,hold_slack_ns,0.008132
dfe_lane_eco,max_delays_ns,14.9033
dfe_lane_eco,period_ns,0.9033
dfe_lane_eco,power_mw,111.688
dfe_lane_eco,setup_slack_ns,0.023445
dfe_lane_eco,synth_cells,9522
dfe_lane_eco,timed_endpoints,14772
dfe_lane_eco,wire_length_um,470483
dfe_lane_g56,bench_cycles,12131
dfe_lane_g56,bench_latency_cycles,10
dfe_lane_g56,bench_raw_latency_cycles,2
dfe_lane_g56,bench_symbols_per_cycle,48
dfe_lane_g56,cell_area_um2,2839.73
dfe_lane_g56,core_area_um2,63894.3
dfe_lane_g56,die_area_um2,63894.3
dfe_lane_g56,excepted_endpoints,3530
dfe_lane_g56,exceptions,30
dfe_lane_g56,hold_slack_ns,0.00908
dfe_lane_g56,max_delays_ns,14.8571
dfe_lane_g56,period_ns,0.8571
dfe_lane_g56,power_mw,116.337
dfe_lane_g56,setup_slack_ns,0.011839
dfe_lane_g56,synth_cells,9471
dfe_lane_g56,timed_endpoints,14776
dfe_lane_g56,wire_length_um,454638
dfe_lane_g56_r15,bench_cycles,12131
dfe_lane_g56_r15,bench_latency_cycles,10
dfe_lane_g56_r15,bench_raw_latency_cycles,2
dfe_lane_g56_r15,bench_symbols_per_cycle,48
dfe_lane_g56_r15,cell_area_um2,2839.73
dfe_lane_g56_r15,core_area_um2,63894.3
dfe_lane_g56_r15,die_area_um2,63894.3
dfe_lane_g56_r15,excepted_endpoints,3530
dfe_lane_g56_r15,exceptions,30
dfe_lane_g56_r15,hold_slack_ns,0.00914
dfe_lane_g56_r15,max_delays_ns,14.8571
dfe_lane_g56_r15,period_ns,0.8571
dfe_lane_g56_r15,power_mw,116.004
dfe_lane_g56_r15,setup_slack_ns,0.011832
dfe_lane_g56_r15,synth_cells,9467
dfe_lane_g56_r15,timed_endpoints,14784
dfe_lane_g56_r15,wire_length_um,454733
dfe_lane_metal,bench_cycles,12129
dfe_lane_metal,bench_latency_cycles,10
dfe_lane_metal,bench_raw_latency_cycles,2
dfe_lane_metal,bench_symbols_per_cycle,48
dfe_lane_metal,cell_area_um2,2920.61
dfe_lane_metal,core_area_um2,63894.3
dfe_lane_metal,die_area_um2,63894.3
dfe_lane_metal,excepted_endpoints,3530
dfe_lane_metal,exceptions,30
dfe_lane_metal,hold_slack_ns,0.008132
dfe_lane_metal,max_delays_ns,14.9033
dfe_lane_metal,period_ns,0.9033
dfe_lane_metal,power_mw,111.702
dfe_lane_metal,setup_slack_ns,0.022616
dfe_lane_metal,synth_cells,9576
dfe_lane_metal,timed_endpoints,14776
dfe_lane_metal,wire_length_um,470889
dfe_lane_r15,bench_cycles,12129
dfe_lane_r15,bench_latency_cycles,10
dfe_lane_r15,bench_raw_latency_cycles,2
dfe_lane_r15,bench_symbols_per_cycle,48
dfe_lane_r15,cell_area_um2,2920.61
dfe_lane_r15,core_area_um2,63894.3
dfe_lane_r15,die_area_um2,63894.3
dfe_lane_r15,excepted_endpoints,3530
dfe_lane_r15,exceptions,30
dfe_lane_r15,hold_slack_ns,0.008132
dfe_lane_r15,max_delays_ns,14.9033
dfe_lane_r15,period_ns,0.9033
dfe_lane_r15,power_mw,111.706
dfe_lane_r15,setup_slack_ns,0.022617
dfe_lane_r15,synth_cells,9579
dfe_lane_r15,timed_endpoints,14780
dfe_lane_r15,wire_length_um,471041
dfe_lane_spare,bench_cycles,12129
dfe_lane_spare,bench_latency_cycles,10
dfe_lane_spare,bench_raw_latency_cycles,2
dfe_lane_spare,bench_symbols_per_cycle,48
dfe_lane_spare,cell_area_um2,2920.61
dfe_lane_spare,core_area_um2,63894.3
dfe_lane_spare,die_area_um2,63894.3
dfe_lane_spare,excepted_endpoints,3530
dfe_lane_spare,exceptions,30
dfe_lane_spare,hold_slack_ns,0.008132
dfe_lane_spare,max_delays_ns,14.9033
dfe_lane_spare,period_ns,0.9033
dfe_lane_spare,power_mw,111.697
dfe_lane_spare,setup_slack_ns,0.023409
dfe_lane_spare,synth_cells,9522
dfe_lane_spare,timed_endpoints,14772
dfe_lane_spare,wire_length_um,470735
dfe_tile,bench_cycles,12129
dfe_tile,bench_latency_cycles,10
dfe_tile,bench_raw_latency_cycles,2
dfe_tile,bench_symbols_per_cycle,48
dfe_tile,cell_area_um2,2038.71
dfe_tile,core_area_um2,3291.58
dfe_tile,die_area_um2,3421.05
dfe_tile,excepted_endpoints,0
dfe_tile,exceptions,1
dfe_tile,hold_slack_ns,0.007201
dfe_tile,period_ns,0.9033
dfe_tile,power_mw,7.37775
dfe_tile,setup_slack_ns,0.019128
dfe_tile,synth_cells,11895
dfe_tile,timed_endpoints,10420
dfe_tile,wire_length_um,67389.9
dfe_tile_g56,bench_cycles,12131
dfe_tile_g56,bench_latency_cycles,10
dfe_tile_g56,bench_raw_latency_cycles,2
dfe_tile_g56,bench_symbols_per_cycle,48
dfe_tile_g56,cell_area_um2,2063
dfe_tile_g56,core_area_um2,3291.58
dfe_tile_g56,die_area_um2,3421.05
dfe_tile_g56,excepted_endpoints,0
dfe_tile_g56,exceptions,1
dfe_tile_g56,hold_slack_ns,0.005727
dfe_tile_g56,period_ns,0.8571
dfe_tile_g56,power_mw,7.71536
dfe_tile_g56,setup_slack_ns,0.024626
dfe_tile_g56,synth_cells,12083
dfe_tile_g56,timed_endpoints,10420
dfe_tile_g56,wire_length_um,68994.3
dfe_tile_spare,bench_cycles,12129
dfe_tile_spare,bench_latency_cycles,10
dfe_tile_spare,bench_raw_latency_cycles,2
dfe_tile_spare,bench_symbols_per_cycle,48
dfe_tile_spare,cell_area_um2,2063.2
dfe_tile_spare,core_area_um2,3291.58
dfe_tile_spare,die_area_um2,3421.05
dfe_tile_spare,excepted_endpoints,0
dfe_tile_spare,exceptions,1
dfe_tile_spare,hold_slack_ns,0.007205
dfe_tile_spare,period_ns,0.9033
dfe_tile_spare,power_mw,7.3784
dfe_tile_spare,setup_slack_ns,0.019144
dfe_tile_spare,synth_cells,11895
dfe_tile_spare,timed_endpoints,10420
dfe_tile_spare,wire_length_um,67536.9
