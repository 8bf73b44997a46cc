source flow/mpa_ink/setup.tcl

# The patched layout with the spliced routes. Fill, taps and every placed cell
# are release 1.2.1's, so nothing is placed here.
read_kit_corners {SS FF}
read_def $build/eco.def
set ::clock_tree_built 1
read_constraints

check_placement
check_macros
check_supplies
report_utilization
report_vt_mix

# ROUTING CHECK
# The router's own rule check over the whole partition, so that a spliced
# route that touches a held wire is found here and not only in the deck.
drt::check_drc -output_file $build/reports/eco_drc.rpt
set channel [open $build/reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco routing check: $violations violations"
if {$violations > 0} {
  error "the routed partition breaks $violations routing rules"
}

# FINAL LAYOUT
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fillers] $build/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
check_constrained
report_corner_slacks {SS FF}
report_clock_skew
report_clock_skew -hold
set new_pins [get_pins {spare_c5_oai22_0/Y spare_c5_or2_0/Y spare_c5_and2_0/Y}]
report_checks -corner SS -path_delay max -through $new_pins -digits 1
report_checks -corner FF -path_delay min -through $new_pins -digits 1
report_checks -corner FF -path_delay min -to [get_pins spare_c5_flop_0/SI] -digits 1
report_checks -corner FF -path_delay min -from [get_pins spare_c5_flop_0/CLK] -digits 1
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end
}
