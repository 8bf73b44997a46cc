# Static drop of the top's grid at SS on the placed layout, before routing, or on a later
# stage (DROP_STAGE). Every partition draws its power goal and the top's own cells the
# workload power of a sign-off run, scaled to the top's own goal, fed at the bump points
# of the committed plan (BUMPS).
source flow/mpa_top/setup.tcl
set_thread_count 4
read_kit SS
read_lef $partition_lef
read_liberty $partition_lib
set stage place
if {[info exists ::env(DROP_STAGE)] && $::env(DROP_STAGE) ne ""} {
  set stage $::env(DROP_STAGE)
}
load_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# The partition's Liberty view carries no dynamic power, so each copy takes its goal.
set partition_mw $::env(PARTITION_MW)
set top_mw $::env(TOP_MW)
set block [ord::get_db_block]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mpa_ink"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
    incr partitions
  }
}
if {$partitions != 8} {
  error "placed drop: $partitions partitions, not 8"
}
read_sdc $sdc
estimate_parasitics -placement
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  source $::env(ACTIVITY)
}
set own 0.0
set cells {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "mpa_ink"} continue
  set power [lindex [sta::instance_power $inst [sta::cmd_corner]] 3]
  lappend cells [list [get_full_name $inst] $power]
  set own [expr {$own + $power}]
}
if {$own <= 0} {
  error "placed drop: the top's own cells draw no power"
}
set scale [expr {$top_mw * 1e-3 / $own}]
foreach cell $cells {
  lassign $cell name power
  set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
}
puts [format "placed drop: %d partitions at %.2f mW, top's own cells %.3f mW scaled to %.3f mW" \
  $partitions $partition_mw [expr {$own * 1e3}] $top_mw]

# SOURCES AND DROP
set channel [open $::env(BUMPS)]
set plan [read $channel]
close $channel
set supply 0.63
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $plan -> list]} {
    error "placed drop: no $net sources in $::env(BUMPS)"
  }
  set file $build/reports/placed_drop_$net.vsrc
  set out [open $file w]
  set points 0
  foreach {match x y} [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $list] {
    puts $out "$x, $y, 1.6, [expr {$net eq "VDD" ? $supply : 0.0}]"
    incr points
  }
  close $out
  if {$points == 0} {
    error "placed drop: no $net points read"
  }
  analyze_power_grid -net $net -vsrc $file -voltage_file $build/reports/placed_drop_$net.csv
  set worst 0.0
  set where ""
  set channel [open $build/reports/placed_drop_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
  }
  close $channel
  puts [format "placed drop: %s worst %.2f mV, %.3f %% of %.2f V, from %d feed points, at %s" \
    $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply $points $where]
}
