source flow/mpa_ink/setup.tcl

# The port budgets count from the register nearest the mean clock arrival. With
# both corners loaded, one register serves both, and at FF it stood up to 10 ps
# before the one that sign-off, one corner at a time, takes. Hold was then
# repaired for misses that sign-off does not see, at two cells an input. So hold
# is repaired here with the fast corner alone, where it binds; SS hold at the
# ports has over 40 ps to spare.
read_kit FF
load_stage groute
set ::clock_tree_built 1
read_constraints
file mkdir $build/reports

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# HOLD REPAIR ON GLOBAL ROUTES
# The SRAM inputs ask for 50 ps of hold at every corner, from their typical view.
# The margin covers the few picoseconds by which flat timing of the top reads
# worse than the partition alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $dont_use_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
check_constrained
report_corner_slacks FF

# ANTENNAS
# The kit has neither antenna rules nor a diode cell, so the check should find
# nothing. Anything found is bridged on the global routes.
if {[check_antennas -report_file $build/reports/antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $build/reports/antenna_repaired.rpt
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -or_seed 1 -verbose 1
check_antennas -report_file $build/reports/antenna_detailed.rpt

save_stage route
