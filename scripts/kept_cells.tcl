# Worst setup slack at SS and hold slack at FF through the cells that the top's scripts
# size and keep from repair: the hub's trunk buffers and the egress drivers, by master.
# Each corner is read in a session of its own (CORNER), on a saved stage (STAGE, default
# final) with its parasitics where the stage wrote them.
source flow/mpa_top/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner $::env(CORNER)
set ::clock_tree_built [expr {$stage ni {floorplan pdn scan place}}]
if {$corner eq "SS"} {
  load_top $stage
} else {
  load_top_fast $stage
}
read_top_constraints
# The budgets count from the register nearest the mean arrival, picked again on the
# stage's wires as sign-off picks it on its extraction.
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}
read_sdc $sdc
set delay [expr {$corner eq "SS" ? "max" : "min"}]

# KEPT CELLS BY MASTER
set groups [dict create]
foreach inst [get_cells {buffer_trunk_* egress_buffer*}] {
  set kind [expr {[string match buffer_trunk_* [get_name $inst]] ? "trunk" : "egress"}]
  dict lappend groups "$kind [get_property $inst ref_name]" $inst
}
if {[dict size $groups] == 0} {
  error "kept_cells: no trunk buffer or egress driver in the $stage layout"
}

dict for {group cells} [lsort -stride 2 -index 0 $groups] {
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set path [lindex [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    error "kept_cells: no timed path through $group"
  }
  puts [format "kept %s %-28s %5d cells, worst %s slack %7.1f ps at %s" $corner $group [llength $cells] \
    [expr {$delay eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e12}] [get_full_name [$path endpoint]]]
}
