read_db $::env(ODB)
set_thread_count 1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set level [$block getName]

# CHAIN DOMAINS
# One entry a chain, its index and the clock port that the flow's setup gives it.
set declared [dict create]
foreach entry $::env(CHAINS) {
  lassign [split $entry =] index clock
  dict set declared "scan_in\[$index\]" $clock
}

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  } elseif {[string match ICG* $name]} {
    return gate
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $name]} {
    return register
  }
  return other
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

proc input_of {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Clock port and nearest clock gate of a clock net, walked back through buffers and
# inverters. Anything else on the way is an error, since the domain is then unknown.
proc clock_root {net} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver $net] type source
    if {$type eq "port"} {
      return [list $source $gate]
    }
    if {$type eq "none"} {
      error "spares: clock net [$net getName] has no driver"
    }
    set inst [$source getInst]
    set kind [kind $inst]
    if {$kind eq "gate" && $gate eq ""} {
      set gate [$inst getName]
    } elseif {$kind ni {gate buffer}} {
      error "spares: clock net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[input_of $inst] getNet]
    if {$net eq "NULL"} {
      error "spares: the input of [$inst getName] is open"
    }
  }
  error "spares: no clock port within 64 cells of [$net getName]"
}

# SCAN PREDECESSORS
# The flop or port that feeds each register's scan input, through buffers and
# delay cells.
set predecessor [dict create]
foreach inst [$block getInsts] {
  if {[kind $inst] ne "register"} continue
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} continue
  set net [$scan_in getNet]
  set source ""
  while {$net ne "NULL" && $source eq ""} {
    lassign [driver $net] type pin
    if {$type eq "port"} {
      set source $pin
    } elseif {$type eq "none"} {
      set source "open"
    } elseif {[kind [$pin getInst]] eq "buffer"} {
      set net [[input_of [$pin getInst]] getNet]
    } else {
      set source [$pin getInst]
    }
  }
  dict set predecessor $inst $source
}

# Chain of a register, by its scan input port
set chain_of [dict create]
proc chain {inst} {
  global predecessor chain_of
  set path {}
  set found ""
  while {$found eq ""} {
    if {[dict exists $chain_of $inst]} {
      set found [dict get $chain_of $inst]
    } elseif {![dict exists $predecessor $inst]} {
      set found "none"
    } else {
      lappend path $inst
      set source [dict get $predecessor $inst]
      if {[string match scan_in* $source] || $source eq "open"} {
        set found $source
      } elseif {[lsearch -exact $path $source] >= 0} {
        set found "loop"
      } else {
        set inst $source
      }
    }
  }
  foreach member $path {
    dict set chain_of $member $found
  }
  return $found
}

# CHAINS AGAINST THEIR DECLARED CLOCK
# Every register on a declared chain must reach that chain's clock port. The
# spare flops are checked with their table below.
set errors 0
set members [dict create]
foreach inst [dict keys $predecessor] {
  set port [chain $inst]
  if {![dict exists $declared $port]} continue
  dict incr members $port
  if {[string match spare_* [$inst getName]]} continue
  lassign [clock_root [[$inst findITerm CLK] getNet]] root gate
  if {$root ne [dict get $declared $port]} {
    puts "spares: ERROR [$inst getName] on $port is clocked by $root, the chain by [dict get $declared $port]"
    incr errors
  }
}
dict for {port clock} $declared {
  if {![dict exists $members $port]} {
    puts "spares: ERROR no register on $port"
    incr errors
    continue
  }
  puts "spares: chain $port on $clock, [dict get $members $port] registers"
}

# FREE-RUNNING LEAVES
# Nets below a clock port, through buffers and inverters alone, that clock a
# register. Spare flops do not count as sinks, so that a leaf kept only by
# spares is not offered to a fix.
set free_sinks [dict create]
foreach clock [lsort -unique [dict values $declared]] {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spares: no clock port $clock"
  }
  set pending [list [$port getNet]]
  set leaves 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch [kind $inst] {
        buffer {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
        register {
          if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y]
          }
        }
      }
    }
    if {[llength $sinks]} {
      dict lappend free_sinks $clock [list $net $sinks]
      incr leaves
    }
  }
  puts "spares: $leaves free-running leaves on $clock"
}

# SPARE FLOPS
set rows {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  if {$leaf eq "NULL"} {
    puts "spares: ERROR [$inst getName] has no clock"
    incr errors
    continue
  }
  lassign [clock_root $leaf] root gate
  set port [chain $inst]
  set domain [expr {[dict exists $declared $port] ? [dict get $declared $port] : "none"}]
  if {$domain ne $root} {
    puts "spares: ERROR [$inst getName] is clocked by $root on [$leaf getName] but stitched on chain $port of $domain"
    incr errors
  }

  # Nearest register clock pin of a free leaf of its own clock
  lassign [$clock_pin getAvgXY] found x y
  set nearest ""
  set least ""
  if {[dict exists $free_sinks $root]} {
    foreach entry [dict get $free_sinks $root] {
      lassign $entry net sinks
      foreach sink $sinks {
        lassign $sink sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$least eq "" || $distance < $least} {
          set least $distance
          set nearest [$net getName]
        }
      }
    }
  }
  if {$nearest eq ""} {
    puts "spares: ERROR no free-running leaf of $root for [$inst getName]"
    incr errors
    set distance ""
  } else {
    set distance [format %.1f [expr {double($least) / $units}]]
  }
  regexp {\[(\d+)\]} $port -> chain_index
  lappend rows [list [$inst getName] [$leaf getName] [expr {$gate eq "" ? "free-running" : $gate}] \
    $root [expr {[info exists chain_index] ? $chain_index : $port}] $domain $nearest $distance]
  unset -nocomplain chain_index
}
if {![llength $rows]} {
  error "spares: no spare flop in $level"
}

# TABLE
# Names go in as literals, the rest as plain text.
set header {flop {clock leaf} {clock gate} clock chain {chain clock} {nearest free leaf} {distance (um)}}
set table {}
foreach row [lsort -dictionary -index 0 $rows] {
  set cells {}
  foreach text $row column {0 1 2 3 4 5 6 7} {
    if {$column in {0 1 2 3 5 6} && $text ni {free-running none}} {
      set text "``$text``"
    }
    lappend cells $text
  }
  lappend table $cells
}
set widths [lmap text $header { string length $text }]
foreach cells $table {
  set widths [lmap width $widths text $cells { expr {max($width, [string length $text])} }]
}
proc line {cells widths} {
  string trimright [join [lmap text $cells width $widths { format "%-*s" $width $text }] "  "]
}
set rule [line [lmap width $widths { string repeat = $width }] $widths]
set output [open $::env(TABLE) w]
puts $output $rule
puts $output [line $header $widths]
puts $output $rule
foreach cells $table {
  puts $output [line $cells $widths]
}
puts $output $rule
close $output
puts "spares: [llength $rows] spare flops of $level in $::env(TABLE)"

if {$errors} {
  puts "spares: FAIL $errors errors"
  exit 1
}
puts "spares: PASS"
