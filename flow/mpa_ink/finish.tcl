source flow/mpa_ink/setup.tcl

read_kit_corners {SS FF}
load_stage route
set ::clock_tree_built 1
read_constraints
source flow/common/finish.tcl

# CLOCK AND WORST PATH
report_clock_skew
report_clock_skew -hold
report_checks -corner SS -path_delay max -fields {fanout capacitance slew input_pins} -digits 1
