source flow/mpa_top/setup.tcl
load_top_corners route
set ::clock_tree_built 1
read_constraints

# SETUP ON EXTRACTED WIRES
# Sign-off picks the register that the port budgets count from on its own extraction,
# and its pick moved an ingress budget 9 ps against the flow's (top-40: in_valid to the
# ingress clock gate, +6.2 ps in the flow, -3.4 ps at sign-off). On the routed wires,
# with the reference picked again, cells on paths under 20 ps are swapped to a lower VT
# of the same footprint, which moves no cell and no wire.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/route.spef
}
read_sdc $sdc
report_corner_slacks {SS FF}
repair_timing -setup -setup_margin 20 -sequence vt_swap

# Clock gates are barred from repair, and the ingress gate's own enable setup was the
# miss, so a gate with under 20 ps at its enable takes the SLVT gate of the same
# footprint (35 ps of enable setup against 57 ps at SS).
foreach cell [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  set slack [get_property $enable slack_max]
  if {$slack < 20} {
    replace_cell $cell ICGx1_ASAP7_75t_SL
    puts [format "eco: %s to SLVT, enable setup %.1f ps" [get_full_name $cell] $slack]
  }
}
report_corner_slacks {SS FF}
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
