name,figure,value
mpa_ink,cell_area_um2,2263.47
mpa_ink,core_area_um2,7558.56
mpa_ink,die_area_um2,7558.56
mpa_ink,excepted_endpoints,0
mpa_ink,exceptions,2
mpa_ink,hold_slack_ns,0.002201
mpa_ink,period_ns,0.943
mpa_ink,setup_slack_ns,0.04945
mpa_ink,synth_cells,12414
mpa_ink,timed_endpoints,14510
mpa_ink,wire_length_um,95344.8
