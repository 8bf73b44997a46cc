source flow/mpa_top/setup.tcl

# Setup and SS hold are repaired with the slow corner alone, and FF hold in the
# route stage with the fast corner alone, as sign-off times them. With both
# corners loaded, the port budgets' reference register serves both, and at FF
# it read hold misses of 10 to 18 ps at the egress drops that flat timing at FF
# does not see (+15.8 ps there); setup repair was then taken back for the hold
# it cost, and the top was left 141 ps short at SS (top-28a). The SDC is read
# again on global routes, so that the reference is picked on wires.
load_top clock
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
report_corner_slacks SS

# REPAIR ON GLOBAL ROUTES
set_dont_use $small_buffers
repair_design -max_wire_length $repeater_length
unset_dont_use $small_buffers
set_dont_use $dont_use_cells
# Setup repair aims 60 ps past the target, because the long paths between the hub and
# the far partitions moved by up to 100 ps from one layout to the next.
repair_timing -setup -setup_margin 60 -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 12 {*}$hold_repair_options
set_dont_use $dont_use_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt
check_placement

estimate_parasitics -global_routing
check_constrained
report_corner_slacks SS

save_stage repair
