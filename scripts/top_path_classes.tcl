# Worst slack of each path class of a top, setup at SS or hold at FF (CORNER), in the
# functional mode, on a saved stage (STAGE, default place) of BUILD_DIR. Before the tree
# the clocks are ideal; after it they are propagated. Parasitics come from the placement
# estimate, or from the stage's SPEF where one was written.
source flow/mpa_top/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set corner $::env(CORNER)
set ::clock_tree_built [expr {$stage ni {floorplan pdn scan place}}]
if {$corner eq "SS"} {
  load_top $stage
} else {
  load_top_fast $stage
}
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}
read_sdc $sdc
set delay [expr {$corner eq "SS" ? "max" : "min"}]

# PATH CLASSES
# Each class is named by the partition pins or ports that its paths pass through.
set upper {u_ink0 u_ink1 u_ink2 u_ink3}
set lower {u_ink4 u_ink5 u_ink6 u_ink7}
proc partition_pins {instances patterns} {
  set found {}
  foreach inst $instances {
    foreach pattern $patterns {
      set found [concat $found [get_pins -quiet $inst/$pattern]]
    }
  }
  return $found
}
set classes [list \
  ingress_upper [partition_pins $upper {px_* cfg_*}] \
  ingress_lower [partition_pins $lower {px_* cfg_*}] \
  coverage      [partition_pins [concat $upper $lower] {cov_*}] \
  thinning      [partition_pins [concat $upper $lower] {thin_*}] \
  mask_write    [partition_pins [concat $upper $lower] {mw_valid mw_addr* mw_data*}] \
  mask_credit   [partition_pins [concat $upper $lower] {mw_credit}] \
  egress_upper  [get_ports -quiet {eg0_valid eg0_data* eg1_valid eg1_data* eg2_valid eg2_data* eg3_valid eg3_data*}] \
  egress_lower  [get_ports -quiet {eg4_valid eg4_data* eg5_valid eg5_data* eg6_valid eg6_data* eg7_valid eg7_data*}] \
  egress_credit [get_ports -quiet {eg*_credit}] \
  ingress_ports [get_ports -quiet {in_*}] \
  mask_load     [get_ports -quiet {ml_*}] \
  scan_in       [get_ports -quiet {scan_in*}] \
  scan_out      [get_ports -quiet {scan_out*}] \
  resets        [get_ports -quiet {core_rst_n fab_rst_n}]]

puts [format "paths %s at %s: worst %s slack by class" $stage $corner [expr {$delay eq "max" ? "setup" : "hold"}]]
foreach {name objects} $classes {
  if {[llength $objects] == 0} {
    error "top_path_classes: class $name matches nothing"
  }
  set path [lindex [find_timing_paths -through $objects -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    puts [format "class %-14s no timed path" $name]
    continue
  }
  puts [format "class %-14s %8.1f ps  %s -> %s" $name [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
