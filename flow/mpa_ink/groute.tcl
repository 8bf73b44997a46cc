source flow/mpa_ink/setup.tcl

read_kit_corners {SS FF}
load_stage clock
set ::clock_tree_built 1
read_constraints
file mkdir $build/reports

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
# The budgets count from the register nearest the mean arrival, which the SDC
# picks when it is read: read again on global routes, it picks what sign-off
# picks on extracted wires, not what it took on ideal ones.
read_sdc $sdc
report_corner_slacks {SS FF}

# REPAIR ON GLOBAL ROUTES
# Setup at both corners here, hold at the fast corner alone in the route stage.
# The clock gates' test enable is constant in both modes, and repair leaves a
# constant net with all its loads (RSZ-9918). Its 20 to 26 SE pins then broke the
# slew limit of 320 ps at SS (ink-29, ink-33), so the case analysis is lifted for
# this repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
check_constrained
report_corner_slacks {SS FF}
save_stage groute
