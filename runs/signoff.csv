name,figure,value
mpa_ink,bench_ink_pixels_per_cycle,16
mpa_ink,bench_latency_cycles,8
mpa_ink,bench_loop_cycles,7
mpa_ink,cell_area_um2,2223.65
mpa_ink,core_area_um2,7551.42
mpa_ink,die_area_um2,7559.64
mpa_ink,excepted_endpoints,0
mpa_ink,exceptions,2
mpa_ink,hold_slack_ns,0.006602
mpa_ink,period_ns,0.943
mpa_ink,power_mw,40.719
mpa_ink,setup_slack_ns,0.034643
mpa_ink,synth_cells,12414
mpa_ink,timed_endpoints,14510
mpa_ink,wire_length_um,95337
mpa_top,bench_ink_pixels_per_cycle,16
mpa_top,bench_latency_cycles,8
mpa_top,bench_loop_cycles,7
mpa_top,cell_area_um2,2512.18
mpa_top,core_area_um2,117984
mpa_top,die_area_um2,118254
mpa_top,excepted_endpoints,336
mpa_top,exceptions,10
mpa_top,hold_slack_ns,0.010956
mpa_top,max_delays_ns,0.943
mpa_top,period_ns,0.943
mpa_top,power_mw,330.288
mpa_top,setup_slack_ns,0.065889
mpa_top,synth_cells,4619
mpa_top,timed_endpoints,15408
mpa_top,wire_length_um,457763
