name,figure,value
mpa_ink,bench_ink_pixels_per_cycle,16
mpa_ink,bench_latency_cycles,8
mpa_ink,bench_loop_cycles,7
mpa_ink,cell_area_um2,2223.58
mpa_ink,core_area_um2,7551.42
mpa_ink,die_area_um2,7559.64
mpa_ink,excepted_endpoints,0
mpa_ink,exceptions,2
mpa_ink,hold_slack_ns,0.006109
mpa_ink,period_ns,0.869
mpa_ink,power_mw,42.3452
mpa_ink,setup_slack_ns,0.020345
mpa_ink,synth_cells,12376
mpa_ink,timed_endpoints,14516
mpa_ink,wire_length_um,96603.4
mpa_top,bench_ink_pixels_per_cycle,16
mpa_top,bench_latency_cycles,8
mpa_top,bench_loop_cycles,7
mpa_top,cell_area_um2,2864.68
mpa_top,core_area_um2,117984
mpa_top,die_area_um2,118254
mpa_top,excepted_endpoints,328
mpa_top,exceptions,10
mpa_top,hold_slack_ns,0.009777
mpa_top,max_delays_ns,0.869
mpa_top,period_ns,0.869
mpa_top,power_mw,341.864
mpa_top,setup_slack_ns,0.019031
mpa_top,synth_cells,5710
mpa_top,timed_endpoints,17516
mpa_top,wire_length_um,547695
mpa_wide,bench_ink_pixels_per_cycle,16
mpa_wide,bench_latency_cycles,8
mpa_wide,bench_loop_cycles,7
mpa_wide,cell_area_um2,2338.01
mpa_wide,core_area_um2,92594.4
mpa_wide,die_area_um2,93137.5
mpa_wide,excepted_endpoints,328
mpa_wide,exceptions,10
mpa_wide,hold_slack_ns,0.006087
mpa_wide,max_delays_ns,0.869
mpa_wide,period_ns,0.869
mpa_wide,power_mw,341.895
mpa_wide,setup_slack_ns,0.037033
mpa_wide,synth_cells,5710
mpa_wide,timed_endpoints,17516
mpa_wide,wire_length_um,323697
