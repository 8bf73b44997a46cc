# SCAN FLOP SWAP
# Every plain flop becomes its scan twin under the same name, so that the
# equivalence check pairs the registers. Flops whose name matches
# plain_flop_pattern stay plain, and an empty pattern keeps none. Flops with an
# asynchronous clear have no twin and are left as they are.
set block [ord::get_db_block]
set database [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavor]} continue
  set name [$inst getName]
  if {$plain_flop_pattern ne "" && [regexp $plain_flop_pattern $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$database findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for [$master getName]"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  # SI stays open until the chains are stitched after placement.
  [$flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $flop setLocation $x $y
    $flop setPlacementStatus $status
  }
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"
