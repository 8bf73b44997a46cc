# SCAN CHAINS
# The flops are split by x into one chain per port pair, and each chain snakes
# down and up columns of chain_column um from the north edge, where its ports
# are. SDFH has only QN, so the shifted data inverts at every stage.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set column [expr {round($chain_column * $units)}]

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[0-9]_} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chains [llength $scan_ports]
set share [expr {($count + $chains - 1) / $chains}]

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set index 0
foreach ports $scan_ports {
  lassign $ports in_name out_name
  set members [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
  incr index

  # order: by column, then down or up the column
  set left [lindex $members 0 1]
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set band [expr {($x - $left) / $column}]
    set along [expr {$band % 2 ? $y : -$y}]
    lappend keyed [list $inst $band $along]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  # scan out: drop whatever drove the port, such as a tie cell
  set out_net [port_net $block $out_name]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set left_over 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr left_over }
      }
      if {!$left_over && [[$driver getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        odb::dbInst_destroy $driver
      }
    }
  }

  set previous [port_net $block $in_name]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $qn connect $previous
    }
  }

  # The last flop drives the port through a buffer, so the port net keeps its name.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $ordered end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $in_name to $out_name, [llength $ordered] flops"
}
global_connect
