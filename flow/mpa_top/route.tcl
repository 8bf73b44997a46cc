source flow/mpa_top/setup.tcl
load_top_fast repair
set ::clock_tree_built 1
read_top_constraints
set reports $build/reports

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $sdc
report_corner_slacks FF

# HOLD REPAIR ON GLOBAL ROUTES
# With the fast corner alone, hold repair took itself back for the setup that it
# cost at FF, where setup has some 200 ps in hand. The slow corner's setup on the
# few ports that it pads is checked by the finish stage and flat timing.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 16 -allow_setup_violations {*}$hold_repair_options
set_dont_use $dont_use_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt
check_placement

estimate_parasitics -global_routing
check_constrained
report_corner_slacks FF

# ANTENNAS
# The kit has no antenna rules, so the check should find nothing. Anything found is
# bridged on the global routes.
if {[check_antennas -report_file $reports/antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $reports/antenna_repaired.rpt
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -or_seed 1 -verbose 1
check_antennas -report_file $reports/antenna_detailed.rpt

save_stage route
