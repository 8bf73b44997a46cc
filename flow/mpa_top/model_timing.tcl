source flow/common/asap7.tcl
source flow/common/stage.tcl
set macros {fakeram_256x64 fakeregfile_64x64}
set build $::env(BUILD_DIR)
set flat_log $::env(FLAT_LOG)
set_thread_count 1

# MODEL
# The slow corner's model stands alone as a black box, in a wrapper that takes each of its
# pins straight to a port of the same name.
read_kit SS
read_lef $build/views/mpa_top.lef
read_liberty $build/views/mpa_top_SS.lib

set ports {}
foreach pin [get_lib_pins mpa_top_SS/mpa_top/*] {
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  set name [get_name $pin]
  set bit ""
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  if {![dict exists $ports $name]} {
    dict set ports $name [list $direction $bit $bit]
  } elseif {$bit ne ""} {
    lassign [dict get $ports $name] direction low high
    dict set ports $name [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
  }
}

set wrapper $build/model/mpa_top_model.v
set file [open $wrapper w]
puts $file "module mpa_top_model ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction low high
  if {$low eq ""} {
    puts $file "  $direction $name;"
  } else {
    puts $file "  $direction \[$high:$low\] $name;"
  }
}
puts $file "  mpa_top u_model ([join [lmap name [dict keys $ports] { string cat . $name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design mpa_top_model

# CONSTRAINTS
# The functional constraints less the exceptions on the block's own cells. Unlike the views,
# the ports keep the driving cell, as in flat timing: without it the clock and data inputs
# see no slew, and the driver's own delay drops out of every input path.
#
# The constraints' 5% derate stays on. The model's clock-to-output arcs leave it out, so
# without it the outputs read optimistic against flat timing. Its setup and hold arcs have
# it already, and a cell-delay derate does not scale checks, so the inputs are not derated twice.
set ::SIGNOFF_MODE func
read_sdc $build/model/mpa_top.sdc
set_propagated_clock [all_clocks]

# BUDGET REFERENCE
# The budgets count from the register nearest the mean clock arrival, which the model does
# not hold, so the constraints leave them against the clock port. They are set again from
# that register's arrival in flat timing: late where the outside launches and early where it
# captures. Every -min budget is 0.
set reference {}
set log [open $flat_log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^flat func SS: (\w+) reference \S+, early (-?[0-9.]+) ps, late (-?[0-9.]+) ps$} $line -> clock early late]} {
    dict set reference $clock [list $early $late]
  }
}
close $log

foreach {clock inputs outputs budget} [list \
  core_clk $ingress_inputs $ingress_outputs $ingress_budget \
  core_clk $egress_inputs $egress_outputs $egress_budget \
  fab_clk $mask_inputs $mask_outputs $mask_budget] {
  if {![dict exists $reference $clock]} {
    error "$flat_log gives no reference arrival for $clock"
  }
  lassign [dict get $reference $clock] early late
  set_input_delay -clock $clock -max [expr {$budget + $late}] $inputs
  set_input_delay -clock $clock -min $early $inputs
  set_output_delay -clock $clock -max [expr {$budget - $early}] $outputs
  set_output_delay -clock $clock -min [expr {-$late}] $outputs
}

# SLACK
source flow/mpa_top/port_groups.tcl
foreach {name ports} $interfaces {
  puts [format "model func SS: %s, setup %.1f ps, hold %.1f ps" $name \
    [port_slack max {*}$ports] [port_slack min {*}$ports]]
}
