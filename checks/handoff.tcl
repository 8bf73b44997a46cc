set level $::env(LEVEL)
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : $level}]
set folder $::env(VIEWS)
set step $::env(STEP)
set_thread_count 1

proc fail {text} {
  puts "handoff: FAIL $::level $text"
  exit 1
}

# Runs one read and fails on an error or on any warning it prints.
proc read_back {what script} {
  if {[catch {with_output_to_variable text [list uplevel #0 $script]} message]} {
    fail "$what: $message"
  }
  set faults [lsearch -all -inline -regexp [split $text "\n"] {\[(WARNING|ERROR)}]
  if {[llength $faults]} {
    fail "$what: [join [lrange $faults 0 4] {; }]"
  }
  puts "handoff: ok $::level $what"
}

source flow/common/asap7.tcl
set macros {fakeram_256x64 fakeregfile_64x64}

# ABSTRACT AND TIMING MODELS
if {$step eq "views"} {
  read_lef $tech_lef
  read_back "LEF" { read_lef $folder/$view.lef }
  if {[[ord::get_db] findMaster $level] eq "NULL"} {
    fail "LEF has no macro $level"
  }
  foreach corner {SS TT FF} {
    read_back "Liberty $corner" { read_liberty $folder/${view}_$corner.lib }
    if {[get_lib_cells -quiet ${level}_$corner/$level] eq ""} {
      fail "Liberty $corner has no cell $level"
    }
  }
  exit 0
}

# CONSTRAINTS ON THE NETLIST
# The netlist is linked at the slow corner, with the views of the levels below it.
read_lef $tech_lef
foreach lef [concat $cell_lefs [asap7_macro_files $macros lef]] {
  read_lef $lef
}
foreach lib [concat [asap7_cell_libs SS] [asap7_macro_files $macros lib]] {
  read_liberty $lib
}
foreach lower $::env(BELOW) {
  read_lef $lower.lef
  read_liberty ${lower}_SS.lib
}
read_back "netlist" { read_verilog $folder/$view.v; link_design $level }
read_back "SDC $step" { read_sdc $folder/${view}_$step.sdc }
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {[llength $clocks] == 0} {
  fail "SDC $step defines no clock"
}
puts "handoff: ok $level SDC $step clocks [join $clocks {, }]"
