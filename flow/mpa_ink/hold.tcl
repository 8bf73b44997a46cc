source flow/mpa_ink/setup.tcl

# The port budgets count from the register nearest the mean clock arrival. With
# both corners loaded, one register serves both, and at FF it stood up to 10 ps
# before the one that sign-off, one corner at a time, takes. Hold was then
# repaired for misses that sign-off does not see, at two cells an input. So hold
# is repaired on the global routes one corner at a time, as sign-off times it:
# SS here, FF in the route stage. At SS the clock's derates outweigh the slower
# cells on short input paths, and scan_in[0] missed hold there by 5 ps in ink-19.
read_kit SS
load_stage groute
set ::clock_tree_built 1
read_constraints
file mkdir $build/reports

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/reports/congestion_hold.rpt -verbose
estimate_parasitics -global_routing
# The budgets count from the register nearest the mean arrival, which the SDC
# picks when it is read: read again on global routes, it picks what sign-off
# picks on extracted wires, not what it took on ideal ones.
read_sdc $sdc

# HOLD REPAIR ON GLOBAL ROUTES
# The SRAM inputs ask for 50 ps of hold at every corner, from their typical view.
# The margin covers the 4 to 6 ps by which flat timing of the top reads worse
# than the partition alone, and a few more for the change from global routes to
# extracted wires.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $dont_use_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
check_constrained
report_corner_slacks SS

save_stage hold
