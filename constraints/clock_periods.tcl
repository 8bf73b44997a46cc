# FUNCTIONAL PERIODS
# The clock periods of the functional mode, in ps, come from the top's design
# description, the one place that holds them. Sign-off compares it with the
# specification's limits.
# A copy of the constraints in a build folder finds it from the project's root,
# where the flow runs.
set folder [file dirname [info script]]
while {![file exists [file join $folder designs mpa_top.json]]} {
  if {[file dirname $folder] eq $folder} {
    set folder [pwd]
    break
  }
  set folder [file dirname $folder]
}
if {![file exists [file join $folder designs mpa_top.json]]} {
  error "clock_periods.tcl: designs/mpa_top.json is found neither above [info script] nor in [pwd]"
}
set channel [open [file join $folder designs mpa_top.json]]
set description [read $channel]
close $channel
foreach {clock variable} {core_clk core_period_func fab_clk fabric_period_func} {
  if {![regexp "\"port\": \"$clock\",\\s*\"period_ns\": (\[0-9.\]+)" $description -> period_ns]} {
    error "clock_periods.tcl: no period for $clock in the design description"
  }
  set $variable [expr {round($period_ns * 1000)}]
}
