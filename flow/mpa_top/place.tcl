source flow/mpa_top/setup.tcl
load_top pdn
set reports $build/reports
file mkdir $reports

# NORTHEAST EGRESS
# The egress of inks 0 to 2 drops straight down on M7 over the rows below, where no repeater
# can stand. Buffered, these nets were pulled into the channel between the columns.
set_dont_touch [get_nets -of_objects [get_pins {u_ink0/eg_* u_ink1/eg_* u_ink2/eg_*}]]

# GLOBAL PLACEMENT
# The top's cells fill a small share of the hub and channels, so a low density keeps them
# near their pins instead of spreading them over every channel of the L.
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1 -random_seed 1

# REPAIR AND LEGALIZATION
# The long nets to the far partitions get their repeaters here, in the channels.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
check_macros
check_supplies

# PLACED TIMING
estimate_parasitics -placement
check_constrained
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew input_pins} -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -to [get_ports {eg*}] -group_path_count 5 -digits 1 > $reports/place_egress.rpt
foreach index {0 2 3 7} {
  report_checks -path_delay max -to [get_pins u_ink$index/*] -digits 1 > $reports/place_to_ink$index.rpt
  report_checks -path_delay max -from [get_pins u_ink$index/*] -digits 1 > $reports/place_from_ink$index.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_vt_mix
report_utilization
save_stage place

# GLOBAL ROUTE
# A check of the channels and notch edges, mainly for the southwest arm's egress.
set_global_routing_layer_adjustment M2-M7 0.2
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
write_guides $build/groute.guide
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/groute_setup.rpt
save_stage groute
