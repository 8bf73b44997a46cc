# SCAN CHAIN STITCH
# Each entry of chain_order is one chain, {scan_in scan_out flops}, with its
# flops in shift order. SDFH has only QN, so the shifted data inverts at every
# stage.
set block [ord::get_db_block]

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
foreach chain $chain_order {
  lassign $chain in_name out_name flops
  incr index

  # The first stitch drops whatever drove the scan output, such as the tie cell
  # of the source. A stitch after it finds the output buffer in place.
  set buffer [$block findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} {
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
  }

  set previous [port_net $block $in_name]
  if {[info exists chain_in_delay]} {
    set delay [$block findInst scan_in_delay_$index]
    if {$delay eq "NULL"} {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $chain_in_delay] scan_in_delay_$index]
      [$delay findITerm A] connect $previous
      [$delay findITerm Y] connect [odb::dbNet_create $block delayed_scan_in_$index]
      $delay setLocation {*}[[lindex $flops 0] getLocation]
      $delay setPlacementStatus PLACED
      $delay setDoNotTouch 1
    }
    set previous [[$delay findITerm Y] getNet]
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $qn connect $previous
    }
  }

  # The last flop drives the port through a buffer, so that the port net keeps its name.
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_out_buffer] scan_out_buffer_$index]
  }
  [$buffer findITerm A] connect $previous
  if {[[$buffer findITerm Y] getNet] eq "NULL"} {
    [$buffer findITerm Y] connect $out_net
  }
  set last [lindex $flops end]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $in_name to $out_name, [llength $flops] flops, last [$last getName]"
}

# Every scan flop must be on a chain.
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx[0-9]_} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan: [$inst getName] is on no chain"
  }
}
global_connect
