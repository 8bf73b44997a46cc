source flow/mpa_ink/setup.tcl

# Hold at FF, after the hold stage's repair at SS.
read_kit FF
load_stage hold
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

# HOLD REPAIR ON GLOBAL ROUTES
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $dont_use_cells

# Sign-off wants a buffer at every input that switches. Hold cells at the pin
# served as one while every input needed them, and the inputs that no longer
# do get a port buffer now.
buffer_logic_ports $port_buffer 1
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
