# SCAN CHAIN ORDER
# Sourced after global placement. Each chain holds the scan flops of one clock and runs
# by nearest neighbour from its input port.
set block [ord::get_db_block]

# Port that clocks a pin, traced back through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops {inst x y} by nearest neighbour from a start point.
proc nearest_order {flops start} {
  lassign $start x y
  set left $flops
  set order {}
  while {[llength $left]} {
    set best 0
    set least -1
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$least < 0 || $distance < $least} {
        set least $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    lassign [lrange $flop 1 2] x y
  }
  return $order
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[0-9]_} [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# CHAIN MEMBERS
# A clock with several chains is split along one nearest-neighbour walk from the
# first chain's port, so that each chain keeps to one part of the die.
set members [dict create]
foreach clock [dict keys $domains] {
  set ports {}
  foreach chain $scan_chains {
    if {[lindex $chain 2] eq $clock} {
      lappend ports [lindex $chain 0]
    }
  }
  if {![llength $ports]} {
    error "scan: flops on $clock but no chain for it"
  }
  set walk [nearest_order [dict get $domains $clock] [port_location $block [lindex $ports 0]]]
  set share [expr {([llength $walk] + [llength $ports] - 1) / [llength $ports]}]
  set index 0
  foreach port $ports {
    dict set members $port [lrange $walk [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    incr index
  }
  puts "scan: [llength $walk] flops on $clock for [join $ports]"
}

# ORDER
set chain_order {}
foreach chain $scan_chains {
  lassign $chain in_name out_name
  set ordered [nearest_order [dict get $members $in_name] [port_location $block $in_name]]
  lappend chain_order [list $in_name $out_name [lmap flop $ordered { lindex $flop 0 }]]
}
