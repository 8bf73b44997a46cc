# Counts a layout's placed cells by the step that put them in, from instance names.
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# KINDS
# The first pattern that matches an instance name or master names its kind.
set kinds {
  fill        {master {^(FILLER|DECAP)}}
  tap         {master {^TAPCELL}}
  partition   {master {^mpa_ink$}}
  macro       {master {^fake}}
  spare       {name {^spare_}}
  port        {name {^port_buffer_}}
  egress      {name {^egress_buffer}}
  clock       {name {^(clkbuf|clkload|clknet|cts)}}
  hold        {name {^hold}}
  repeater    {name {^(rebuffer|load_slew|max_length|split|wire|buffer|input|output)[0-9]*}}
  scan        {name {^scan}}
  logic       {name {.}}
}

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set found ""
  foreach {kind rule} $kinds {
    lassign $rule field pattern
    set text [expr {$field eq "master" ? $master_name : $name}]
    if {[regexp $pattern $text]} {
      set found $kind
      break
    }
  }
  dict incr counts $found
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  dict set areas $found [expr {[dict exists $areas $found] ? [dict get $areas $found] + $area : $area}]
}

# SUMMARY
set placed 0
foreach {kind rule} $kinds {
  if {![dict exists $counts $kind]} continue
  if {$kind ni {fill partition macro}} {
    incr placed [dict get $counts $kind]
  }
  puts [format "cells: %-10s %7d %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "cells: placed standard cells, fill aside: %d" $placed]
if {$placed == 0} {
  error "cells: no placed cell found in $::env(ODB)"
}
