source flow/common/asap7.tcl
source flow/common/stage.tcl
set macros {fakeram_256x64 fakeregfile_64x64}
set top_build $::env(TOP_BUILD)
set partition_build $::env(INK_BUILD)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set_thread_count 6

# FLAT DESIGN
# Both levels' final netlists, linked as one design, with each level's extracted
# parasitics. Every partition copy takes the partition's own SPEF under its path.
# One corner a session, as at sign-off.
read_kit $corner
read_verilog $partition_build/final.v
read_verilog $top_build/final.v
link_design -hier mpa_top

# The parasitics go in ahead of the constraints, whose mean clock arrival times the design.
set partitions [lsearch -all -inline -regexp [lmap inst [get_cells u_ink*] { get_full_name $inst }] {^u_ink\d+$}]
foreach partition $partitions {
  read_spef -path $partition $partition_build/final.spef
}
read_spef $top_build/final.spef

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/mpa_top.sdc
set_propagated_clock [all_clocks]

check_constrained

# SLACK
puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew input_pins} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew input_pins} -digits 1

# PORTS
# Worst slack of each interface's ports against its budget, the partitions' egress
# registers included.
source flow/mpa_top/port_groups.tcl
foreach {name ports} $interfaces {
  puts [format "flat %s %s: %s, setup %.1f ps, hold %.1f ps" $mode $corner $name \
    [port_slack max {*}$ports] [port_slack min {*}$ports]]
}

# BUDGET REFERENCE
# The register nearest the mean clock arrival, from which every port budget counts, with its
# early and late arrival. Timing of the top's model sets its port delays from these.
foreach clock {core_clk fab_clk} {
  set pin [lindex [at_mean_arrival $clock] end]
  puts [format "flat %s %s: %s reference %s, early %.2f ps, late %.2f ps" $mode $corner $clock \
    [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# SKEW
# Clock arrival at the clock pin of every flop on core_clk, in the top and in every
# partition. Clock gates and SRAMs are left out, since both are clocked early on purpose.
set late {}
set early {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {![regexp {^(SDF|DFF)} $cell]} continue
  if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
  lappend late [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  lappend early [list [get_full_name $pin] [get_property $pin arrival_min_rise]]
}
set late [lsort -real -index 1 $late]
set early [lsort -real -index 1 $early]
puts [format "flat %s %s: %d flops on core_clk, late arrival %.1f to %.1f ps, skew %.1f ps" $mode $corner \
  [llength $late] [lindex $late 0 1] [lindex $late end 1] [expr {[lindex $late end 1] - [lindex $late 0 1]}]]
puts [format "flat %s %s: earliest %s at %.1f ps, latest %s at %.1f ps" $mode $corner \
  [lindex $late 0 0] [lindex $late 0 1] [lindex $late end 0] [lindex $late end 1]]
puts [format "flat %s %s: early arrival %.1f to %.1f ps, late less early %.1f ps" $mode $corner \
  [lindex $early 0 1] [lindex $early end 1] [expr {[lindex $late end 1] - [lindex $early 0 1]}]]

# VERDICT
# Setup and hold at or above 0 and the flops' skew within 100 ps, or the run fails.
set max_skew [expr {[info exists ::env(FLAT_MAX_SKEW)] ? $::env(FLAT_MAX_SKEW) : 100.0}]
set setup [worst_slack -max]
set hold [worst_slack -min]
set skew [expr {[llength $late] ? [lindex $late end 1] - [lindex $late 0 1] : -1}]
set misses {}
if {$setup < 0} { lappend misses [format "setup %.1f ps" $setup] }
if {$hold < 0} { lappend misses [format "hold %.1f ps" $hold] }
if {$skew < 0} { lappend misses "no flop on core_clk" }
if {$skew > $max_skew} { lappend misses [format "skew %.1f ps over %.1f ps" $skew $max_skew] }
if {[llength $misses]} {
  puts "flat $mode $corner: FAIL [join $misses {, }]"
  error "flat timing missed"
}
puts "flat $mode $corner: PASS"
