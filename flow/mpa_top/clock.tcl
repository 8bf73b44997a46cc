source flow/mpa_top/setup.tcl
load_top place
set reports $build/reports

# CLOCK TREES
# core_clk enters at the notch corner and fab_clk on the west edge. The partitions' clock
# pins are sinks whose own insertion delay comes from their timing views; the trunk to
# them is balanced against it once those views come from routed partitions.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew 30
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
read_constraints

# REPAIR
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
check_supplies

# CLOCKED TIMING
estimate_parasitics -placement
check_constrained
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/clock_hold.rpt
report_vt_mix
report_utilization
save_stage clock
