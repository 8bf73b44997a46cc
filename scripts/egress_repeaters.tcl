# Repeaters, slack and length of each ink's egress, from its partition's pins to its notch ports.
source flow/mpa_top/setup.tcl
set stage $::env(STAGE)
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
load_top $stage

# One thread, so that a layout stage can run beside it.
set_thread_count 1

# PARASITICS
# The global routes are read back from the guides that the place stage wrote.
if {$stage eq "groute"} {
  read_guides $build/groute.guide
  estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Half perimeter of a net's pins.
proc net_length {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $points] < 4} {
    return 0.0
  }
  set ys {}
  foreach {x y} $points {
    lappend ys $y
  }
  set xs {}
  foreach {x y} $points {
    lappend xs $x
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::units}
}

# Walks from a partition pin's net through buffers and inverters to the ports it reaches.
# Returns the cells on the way, the ports and the summed length of the nets.
proc follow {net} {
  set cells {}
  set ports {}
  set length 0.0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set length [expr {$length + [net_length $net]}]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        if {![[$inst getMaster] isBlock]} {
          error "egress: [$net getName] reaches [$inst getName], which is no buffer or inverter"
        }
        continue
      }
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  list $cells $ports $length
}

# REPEATERS BY INK
set total 0
set far 0
set longest {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_ink$index]
  if {$inst eq "NULL"} {
    error "egress: no partition u_ink$index"
  }
  set cells 0
  set bits 0
  set ink_longest {0.0 {}}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match eg_* $pin] || ![$iterm isOutputSignal]} continue
    lassign [follow [$iterm getNet]] chain ports length
    set expected [string map [list eg_ eg${index}_] $pin]
    if {$ports ne [list $expected]} {
      error "egress: u_ink$index/$pin reaches ports {$ports}, not $expected"
    }
    incr bits
    incr cells [llength $chain]
    if {$length > [lindex $ink_longest 0]} {
      set ink_longest [list $length $expected [llength $chain]]
    }
  }
  if {$bits != 257} {
    error "egress: u_ink$index has $bits egress outputs, not 257"
  }
  set ports [get_ports [list eg${index}_valid eg${index}_data*]]
  set path [find_timing_paths -to $ports -path_delay max -group_path_count 1]
  set slack [get_property $path slack]
  set worst [get_full_name [get_property $path endpoint]]
  lassign $ink_longest length name repeaters
  puts [format "egress: ink %d %s, %d repeaters, worst slack %.1f ps at %s, longest %s %.1f um with %d" \
    $index [$inst getOrient] $cells $slack $worst $name $length $repeaters]
  incr total $cells
  if {$index >= 3} {
    incr far $cells
  }
  if {$longest eq {} || $length > [lindex $longest 0]} {
    set longest [list $length $name $repeaters]
  }
}

# SUMMARY
set all_ports [get_ports {eg*_valid eg*_data*}]
set path [find_timing_paths -to $all_ports -path_delay max -group_path_count 1]
puts [format "egress: %s, %d repeaters, %d on inks 3 to 7, worst slack %.1f ps at %s, longest %s %.1f um" \
  $stage $total $far [get_property $path slack] [get_full_name [get_property $path endpoint]] \
  [lindex $longest 1] [lindex $longest 0]]
puts [format "egress: %s, worst setup slack of the top %.1f ps" $stage [worst_slack -max]]
