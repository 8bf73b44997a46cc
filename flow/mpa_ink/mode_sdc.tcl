source flow/mpa_ink/setup.tcl
set_thread_count 3

# The port budgets name the register nearest the mean clock arrival, so the
# constraints are read on the routed layout with its parasitics, at the slow
# and the fast corner, and written out resolved.
read_kit_corners {SS FF}
load_stage final
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp $::env(SDC_OUT)
