#!/usr/bin/env tclsh

set limit_um 12.0
set expected_partitions 8
set failures 0

proc fail {text} {
  global failures
  puts "channels: FAIL $text"
  incr failures
}

proc read_file {path} {
  if {![file readable $path]} {
    puts "channels: FAIL $path cannot be read"
    exit 1
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

if {[llength $argv] != 3} {
  puts "channels: FAIL usage: channels.tcl DEF PARTITION_LEF PARTITION_MASTER"
  exit 1
}
lassign $argv def_file lef_file master

# PARTITION SIZE
set lef [read_file $lef_file]
set start [string first "MACRO $master\n" $lef]
if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height]} {
  puts "channels: FAIL no SIZE of $master in $lef_file"
  exit 1
}

# PLACED PARTITIONS
set def [read_file $def_file]
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $def -> units]} {
  puts "channels: FAIL no units in $def_file"
  exit 1
}
set start [string first "\nCOMPONENTS " $def]
set end [string first "\nEND COMPONENTS" $def]
if {$start < 0 || $end < $start} {
  puts "channels: FAIL no COMPONENTS section in $def_file"
  exit 1
}
set components {}
foreach line [split [string range $def $start $end] "\n"] {
  if {[string first " $master " $line] >= 0} {
    append components $line "\n"
  }
}
set boxes {}
foreach {entry name body} [regexp -all -inline -- "-\\s+(\\S+)\\s+$master\\s+(\[^;\]*);" $components] {
  if {![regexp {\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $body -> x y orient]} {
    fail "$name is not placed"
    continue
  }
  set x [expr {double($x) / $units}]
  set y [expr {double($y) / $units}]
  if {$orient in {E W FE FW}} {
    dict set boxes $name [list $x $y [expr {$x + $height}] [expr {$y + $width}]]
  } else {
    dict set boxes $name [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
}
puts "channels: [dict size $boxes] placed $master of $width x $height um in $def_file"
if {[dict size $boxes] != $expected_partitions} {
  fail "[dict size $boxes] partitions placed, not $expected_partitions"
}

# CHANNELS
# Two partitions face each other across a channel when their edges overlap along
# it and no third partition lies in between.
proc blocked {boxes first second x1 y1 x2 y2} {
  dict for {name box} $boxes {
    if {$name eq $first || $name eq $second} continue
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
      return 1
    }
  }
  return 0
}

set names [lsort [dict keys $boxes]]
set channels 0
set widest 0.0
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    lassign [dict get $boxes $first] ax1 ay1 ax2 ay2
    lassign [dict get $boxes $second] bx1 by1 bx2 by2
    if {$ax1 < $bx2 && $bx1 < $ax2} {
      set low [expr {max($ax1, $bx1)}]
      set high [expr {min($ax2, $bx2)}]
      set bottom [expr {min($ay2, $by2)}]
      set top [expr {max($ay1, $by1)}]
      set direction "north-south"
    } elseif {$ay1 < $by2 && $by1 < $ay2} {
      set low [expr {max($ay1, $by1)}]
      set high [expr {min($ay2, $by2)}]
      set bottom [expr {min($ax2, $bx2)}]
      set top [expr {max($ax1, $bx1)}]
      set direction "east-west"
    } else {
      continue
    }
    set gap [expr {$top - $bottom}]
    if {$gap < 0} {
      fail "$first and $second overlap"
      continue
    }
    if {$direction eq "north-south"} {
      if {[blocked $boxes $first $second $low $bottom $high $top]} continue
    } elseif {[blocked $boxes $first $second $bottom $low $top $high]} {
      continue
    }
    incr channels
    set widest [expr {max($widest, $gap)}]
    set text [format "%s to %s, %s, %.3f um wide over %.1f um" $first $second $direction $gap [expr {$high - $low}]]
    if {$gap > $limit_um + 1e-6} {
      fail "$text, above $limit_um um"
    } else {
      puts "channels: $text"
    }
  }
}
puts [format "channels: %d channels between partitions, widest %.3f um, limit %.1f um" $channels $widest $limit_um]
if {$channels == 0} {
  fail "no channel between partitions found"
}

if {$failures > 0} {
  puts "channels: FAIL ($failures)"
  exit 1
}
puts "channels: PASS"
