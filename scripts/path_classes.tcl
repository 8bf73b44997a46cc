# Worst setup slack of each path class of the partition, at SS in the functional
# mode, on a saved stage (STAGE, default place) of BUILD_DIR. Before the tree the
# clocks are ideal; after it they are propagated. Parasitics come from the
# placement estimate, or from the stage's SPEF where one was written.
source flow/mpa_ink/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
# After the tree the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built [expr {$stage ni {floorplan pdn scan place}}]
read_kit SS
load_stage $stage
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

# PATH CLASSES
# Each class is named by the pins at which its paths end, or begin.
set classes {
  mask_read     {-to   {u_mask_reader.p2_rank*}}
  coverage_rmw  {-to   {u_balancer.u_passes_*}}
  rank_compare  {-to   {u_rank_compare.p3_*}}
  boundary_step {-to   {u_balancer.boundaries*}}
  hub_inputs    {-from {px_* cfg_* mw_valid mw_addr* mw_data* thin_* rst_n}}
  egress        {-to   {eg_*}}
  limiter_out   {-to   {cov_* mw_credit}}
  mask_queue    {-to   {u_mask_queue.*}}
  scan_in       {-from {scan_in*}}
}

puts [format "paths %s at %s: worst setup slack by class" $stage SS]
foreach {name selection} $classes {
  lassign $selection direction patterns
  set objects {}
  foreach pattern $patterns {
    if {$direction eq "-from" || [string match {eg_*} $pattern] || [string match {cov_*} $pattern] || $pattern eq "mw_credit"} {
      set found [get_ports -quiet $pattern]
    } else {
      set found [get_pins -quiet $pattern/*]
      if {[llength $found] == 0} { set found [get_cells -quiet $pattern] }
    }
    set objects [concat $objects $found]
  }
  if {[llength $objects] == 0} {
    error "path_classes: class $name matches nothing"
  }
  set path [lindex [find_timing_paths $direction $objects -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "path_classes: class $name has no timed path"
  }
  puts [format "class %-14s %8.1f ps  %s -> %s" $name [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
