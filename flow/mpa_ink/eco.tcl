source flow/mpa_ink/setup.tcl

# Edits on the routed database go here, one script per change, so that the
# stages before it rebuild unchanged.
read_kit SS
load_stage clock
read_constraints
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_tns
report_wns
save_stage eco
