name,figure,value
mpa_ink,bench_ink_pixels_per_cycle,16
mpa_ink,bench_latency_cycles,8
mpa_ink,bench_loop_cycles,7
mpa_ink,cell_area_um2,2221.74
mpa_ink,core_area_um2,7551.42
mpa_ink,die_area_um2,7559.64
mpa_ink,excepted_endpoints,0
mpa_ink,exceptions,2
mpa_ink,hold_slack_ns,0.006882
mpa_ink,period_ns,0.943
mpa_ink,power_mw,40.5418
mpa_ink,setup_slack_ns,0.034681
mpa_ink,synth_cells,12414
mpa_ink,timed_endpoints,14510
mpa_ink,wire_length_um,94419.4
mpa_top,bench_ink_pixels_per_cycle,16
mpa_top,bench_latency_cycles,8
mpa_top,bench_loop_cycles,7
mpa_top,cell_area_um2,3096.49
mpa_top,core_area_um2,117984
mpa_top,die_area_um2,118254
mpa_top,excepted_endpoints,336
mpa_top,exceptions,10
mpa_top,hold_slack_ns,0.00952
mpa_top,max_delays_ns,0.943
mpa_top,period_ns,0.943
mpa_top,power_mw,327.751
mpa_top,setup_slack_ns,0.035629
mpa_top,synth_cells,5698
mpa_top,timed_endpoints,17534
mpa_top,wire_length_um,546864
