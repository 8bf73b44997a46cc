# FILL
# Plain fillers only, in every flavor, since a gap takes the implant of the
# cells beside it. Decap cells put in after routing can break spacing to wires.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement
check_macros
check_supplies
report_utilization
report_vt_mix

# FINAL LAYOUT
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fillers] $build/final.v

# EXTRACTED TIMING
# One SPEF, read for each corner, so that the fast corner does not keep the
# slow corner's annotation.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
check_constrained
report_corner_slacks {SS FF}
report_tns
report_tns -min
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format end
  report_checks -corner $corner -path_delay min -group_path_count 10 -format end
}
