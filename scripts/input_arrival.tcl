source flow/common/asap7.tcl
source flow/common/stage.tcl
set macros {fakeram_256x64 fakeregfile_64x64}
set top_build $::env(TOP_BUILD)
set partition_build $::env(INK_BUILD)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set table $::env(ARRIVAL_TABLE)
set_thread_count 6

# FLAT DESIGN
# Loaded as flat timing loads it: both final netlists, each partition copy with
# the partition's SPEF under its path, then the top's constraints.
read_kit $corner
read_verilog $partition_build/final.v
read_verilog $top_build/final.v
link_design -hier mpa_top

set partitions [lsearch -all -inline -regexp [lmap inst [get_cells u_ink*] { get_full_name $inst }] {^u_ink\d+$}]
foreach partition $partitions {
  read_spef -path $partition $partition_build/final.spef
}
read_spef $top_build/final.spef

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/mpa_top.sdc
set_propagated_clock [all_clocks]
check_constrained

# PARTITION REFERENCE
# The partition's budgets count from the early clock arrival of its register
# nearest the mean arrival, midway between early and late, over the rising-edge
# flops on core_clk (at_mean_arrival). The same choice is made here inside each
# copy, on the flat clock tree.
proc reference_pin {partition} {
  set middles {}
  foreach pin [get_pins $partition/*/CLK] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![regexp {^(SDF|DFF)} $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend middles [list $pin [expr {($early + $late) / 2.0}] $early]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $middles { lindex $entry 1 }]] / [llength $middles]}]
  set best {}
  foreach entry $middles {
    set off [expr {abs([lindex $entry 1] - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off {*}$entry]
    }
  }
  lassign $best off pin middle early
  return [list [get_full_name $pin] $early $mean]
}

set references [dict create]
foreach partition $partitions {
  lassign [reference_pin $partition] pin early mean
  dict set references $partition $early
  puts [format "arrival %s %s: %s reference %s, early %.2f ps, mean %.2f ps" $mode $corner \
    $partition $pin $early $mean]
}

# INPUTS
# Every partition input but the clock, from the first copy's pins
set first [lindex $partitions 0]
set inputs {}
foreach pin [get_pins $first/*] {
  if {[get_property $pin direction] ne "input"} continue
  set name [string range [get_full_name $pin] [string length $first/] end]
  if {$name eq "core_clk"} continue
  lappend inputs $name
}
set inputs [lsort -dictionary $inputs]

# HOLD CELLS BY INPUT
# The hold cells of the first copy in the fan-out cone of each input, up to the
# registers. A cell in the cones of several inputs is listed under each.
set owners [dict create]
foreach name $inputs {
  foreach cell [get_fanout -from [get_pins $first/$name] -only_cells] {
    set cell_name [get_full_name $cell]
    if {[regexp {^u_ink\d+/hold\d+$} $cell_name]} {
      dict lappend owners $cell_name $name
    }
  }
}
set hold_cells [dict create]
dict for {cell names} $owners {
  foreach name $names {
    dict incr hold_cells $name
  }
}
set all_hold [llength [get_cells $first/hold*]]
set shared [llength [lmap {cell names} $owners { if {[llength $names] > 1} { set cell } else continue }]]
puts [format "arrival %s %s: %d hold cells in %s, %d behind inputs, %d of them behind more than one" \
  $mode $corner $all_hold $first [dict size $owners] $shared]

# ARRIVALS
# Earliest data arrival, rise or fall, at each copy's pin, less that copy's
# reference arrival. Pins that hold by case analysis or carry no path read none.
set out [open $table w]
puts $out [join {input hold_cells min_arrival_ps partition arrival_ps reference_ps} "\t"]
foreach name $inputs {
  set least ""
  set where ""
  set at ""
  foreach partition $partitions {
    set pin [get_pins $partition/$name]
    set times {}
    foreach property {arrival_min_rise arrival_min_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && abs($value) < 1e20} {
        lappend times $value
      }
    }
    if {![llength $times]} continue
    set time [tcl::mathfunc::min {*}$times]
    set relative [expr {$time - [dict get $references $partition]}]
    if {$least eq "" || $relative < $least} {
      set least $relative
      set where $partition
      set at $time
    }
  }
  set count [expr {[dict exists $hold_cells $name] ? [dict get $hold_cells $name] : 0}]
  if {$least eq ""} {
    puts $out [join [list $name $count - - - -] "\t"]
  } else {
    puts $out [join [list $name $count [format %.2f $least] $where [format %.2f $at] \
      [format %.2f [dict get $references $where]]] "\t"]
  }
}
close $out
puts "arrival $mode $corner: [llength $inputs] inputs written to $table"
