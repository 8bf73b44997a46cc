source flow/mpa_top/setup.tcl

# TYPICAL CORNER
# Power is estimated at TT, the corner of sign-off's power, with the partitions'
# TT views. Their own power is not part of this figure.
read_kit TT
read_lef $partition_lef
read_liberty [string map {_SS.lib _TT.lib} $partition_lib]
load_top_design $::env(STAGE)

# GLOBAL ROUTE ESTIMATES
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

# WORKLOAD ACTIVITY
# The transition density and duty of the ports and of the synthesized cells' pins, as a
# sign-off run recorded them for the workload. Cells that the layout added take what the
# timer propagates, since their names mean other cells in another layout.
# Densities are recorded per second and set here per time unit of the libraries (ps).
set per_unit [sta::time_ui_sta 1.0]
set block [ord::get_db_block]
set annotated 0
set missing 0
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
  set name [string map {\\ {}} $name]
  set split [string last . $name]
  if {$split < 0} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      incr missing
      continue
    }
    set_power_activity -input_ports [get_ports [list $name]] -density [expr {$density * $per_unit}] -duty $duty
    incr annotated
    continue
  }
  set inst_name [string range $name 0 [expr {$split - 1}]]
  if {![regexp {^(u_|_[0-9]+_$)} $inst_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    incr missing
    continue
  }
  set_power_activity -pins [sta::db_to_sta_pin $iterm] -density [expr {$density * $per_unit}] -duty $duty
  incr annotated
}
close $stream
puts "activity: $annotated pins and ports annotated, $missing names not in this layout"
if {$annotated < 1000} {
  error "activity: only $annotated names annotated from $::env(ACTIVITY)"
}

# OWN POWER
# Every instance outside the partitions, by the step that put it in.
set kinds {
  spare       {^spare_}
  port        {^port_buffer_}
  egress      {^egress_buffer}
  clock       {^(clkbuf|clkload|clknet|cts)}
  hold        {^hold}
  trunk       {^buffer_trunk_}
  repeater    {^(rebuffer|load_slew|max_length|split|wire|buffer|input|output)[0-9]*}
  logic       {.}
}
report_power
set power [dict create]
set count [dict create]
set total 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_ink* $name] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lassign [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_corner]] internal switching leakage all
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $name]} break
  }
  dict incr count $kind
  dict set power $kind [expr {[dict exists $power $kind] ? [dict get $power $kind] + $all : $all}]
  set total [expr {$total + $all}]
}
foreach {kind pattern} $kinds {
  if {![dict exists $count $kind]} continue
  puts [format "power: %-10s %6d cells %8.4f mW" $kind [dict get $count $kind] [expr {[dict get $power $kind] * 1e3}]]
}
puts [format "power: own %.4f mW" [expr {$total * 1e3}]]
