source flow/mpa_ink/setup.tcl

read_kit SS
load_stage place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# The tree runs on M5, whose resistance is well under the platform's single
# clock wire figure. Skew is bounded so that the tree does not spend it on timing.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# REPAIR
# The SRAM inputs need about 50 ps of hold, so hold is repaired with a margin.
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
check_macros
check_supplies

estimate_parasitics -placement
check_constrained
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_vt_mix
report_utilization
save_stage clock
