# SCAN CHAINS
# Sourced after global placement. Each chain holds the scan flops of one clock and is
# stitched by nearest neighbour from its input port. SDFH has only QN, so the shifted
# data inverts at every stage.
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

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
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
}

# STITCH
set index 0
foreach chain $scan_chains {
  lassign $chain in_name out_name clock
  incr index
  set ordered [nearest_order [dict get $members $in_name] [port_location $block $in_name]]

  # The port was tied low in the source; the tie cell goes.
  set out_net [port_net $block $out_name]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set still_driving 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr still_driving }
    }
    if {!$still_driving && [[$driver getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      odb::dbInst_destroy $driver
    }
  }

  set previous [port_net $block $in_name]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $qn connect $previous
    }
  }

  # The last flop drives the port through a buffer, so that the port net keeps its name.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $ordered end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $in_name to $out_name on $clock, [llength $ordered] flops, last [[lindex $ordered end 0] getName]"
}

# Every scan flop must be on a chain.
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx[0-9]_} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan: [$inst getName] is on no chain"
  }
}
global_connect
