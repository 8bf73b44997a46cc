source flow/mpa_ink/setup.tcl

read_kit SS
load_stage scan
read_constraints

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -random_seed 1

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# scan_en is held by case analysis in the functional mode, so its tree is asked for.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement
check_macros
check_supplies

# PLACED TIMING
estimate_parasitics -placement
check_constrained
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew input_pins} -digits 1
report_vt_mix
report_utilization
save_stage place
write_verilog -remove_cells [list $tap_cell] $build/place.v
