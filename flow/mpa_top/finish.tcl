source flow/mpa_top/setup.tcl
load_top_corners route
set ::clock_tree_built 1
read_constraints
source flow/common/finish.tcl

# CLOCK LATENCY
foreach corner {SS FF} {
  puts "clock latency at $corner, partitions' own insertion delay included"
  report_clock_latency -corner $corner -include_internal_latency
}

# PATH REPORTS
set reports $build/reports
report_checks -corner SS -path_delay max -fields {fanout capacitance slew input_pins} -digits 1 > $reports/final_setup.rpt
report_checks -corner FF -path_delay min -fields {fanout capacitance slew input_pins} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
