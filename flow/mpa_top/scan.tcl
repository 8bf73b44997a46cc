source flow/mpa_top/setup.tcl
load_top pdn

# SYNCHRONIZER STAGES
# Both stages of every instance of the synchronizer wrapper stay plain flops. The
# instances are found by the wrapper's module name in the sources that synthesis read.
set sources [split [string trim [read [open $build/files.txt]]] \n]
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
set plain_flop_pattern "(^|\\.)([join $sync_instances |])\\.(first|synced)(\\W|$)"
puts "scan: synchronizer instances [lsort -unique $sync_instances]"

source flow/common/scan_swap.tcl
puts "scan: [llength $kept] synchronizer stages kept plain"
if {![llength $kept]} {
  error "scan: no synchronizer stage among the plain flops"
}

check_supplies
save_stage scan
