name,figure,value
ptc_slice,bench_cycles,2481
ptc_slice,bench_pixels_per_cycle,8
ptc_slice,bench_tile_interval_cycles,8
ptc_slice,bench_tile_latency_cycles,18
ptc_slice,cell_area_um2,9216.09
ptc_slice,core_area_um2,22529.6
ptc_slice,die_area_um2,23188
ptc_slice,excepted_endpoints,0
ptc_slice,exceptions,2
ptc_slice,hold_slack_ns,0.004208
ptc_slice,period_ns,0.943
ptc_slice,power_mw,43.5283
ptc_slice,setup_slack_ns,0.001138
ptc_slice,synth_cells,50173
ptc_slice,tile_interval_ratio,1
ptc_slice,timed_endpoints,42220
ptc_slice,wire_length_um,466818
ptc_top,bench_pixels_per_cycle,8
ptc_top,bench_raw_axi_tile_interval_cycles,8.062
ptc_top,bench_raw_tile_interval_cycles,8.016
ptc_top,bench_tile_interval_cycles,8
ptc_top,cell_area_um2,11211.2
ptc_top,core_area_um2,268879
ptc_top,die_area_um2,269671
ptc_top,excepted_endpoints,1578
ptc_top,exceptions,21
ptc_top,hold_slack_ns,-0.025787
ptc_top,max_delays_ns,15.943
ptc_top,period_ns,0.943
ptc_top,power_mw,309.136
ptc_top,setup_slack_ns,-0.036576
ptc_top,synth_cells,40253
ptc_top,tile_interval_ratio,1
ptc_top,timed_endpoints,88779
ptc_top,wire_length_um,1.98305e+06
