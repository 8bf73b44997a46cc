source flow/mpa_top/setup.tcl
load_top pdn

set block [ord::get_db_block]
set database [ord::get_db]

# SYNCHRONIZER STAGES
# Both stages of every instance of the synchronizer wrapper stay plain flops. The
# instances are found in the design's sources by the wrapper's module name.
regexp {"files":\s*\[([^]]*)\]} [read [open designs/mpa_top.json]] -> file_list
set sources [regexp -all -inline {[^",\s]+} $file_list]
set sync_instances {}
foreach file $sources {
  set text [read [open $file]]
  foreach {match instance} [regexp -all -inline {\mmpa_sync\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $text] {
    lappend sync_instances $instance
  }
}
if {![llength $sync_instances]} {
  error "scan: no synchronizer instance found in the sources"
}
set sync_pattern "(^|\\.)([join $sync_instances |])\\.(first|synced)(\\W|$)"
puts "scan: synchronizer instances [lsort -unique $sync_instances]"

# SCAN ENABLE
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# FLOP SWAP
# Every plain flop becomes its scan twin under the same name, so that the equivalence
# check pairs the registers. The flops with an asynchronous clear have no twin.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavor]} continue
  set name [$inst getName]
  if {[regexp $sync_pattern $name]} {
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
  [$flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $flop setLocation $x $y
    $flop setPlacementStatus $status
  }
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength $kept] synchronizer stages kept plain"
if {![llength $kept]} {
  error "scan: no synchronizer stage among the plain flops"
}

check_supplies
save_stage scan
