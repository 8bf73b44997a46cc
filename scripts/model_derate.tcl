source flow/common/asap7.tcl
source flow/common/stage.tcl
set macros {fakeram_256x64 fakeregfile_64x64}
set view $::env(DERATE_VIEW)
set corner $::env(DERATE_CORNER)
set delay [dict get {SS max FF min} $corner]
set top_build $::env(TOP_BUILD)
set label "derate $view $corner $delay"
set_thread_count 3

# DESIGN
# The model view is the top as sign-off times it, each partition a Liberty cell. The flat
# view links both levels' final netlists with their own parasitics, as make top-flat does.
read_kit $corner
if {$view eq "model"} {
  read_lef $::env(INK_LEF)
  read_liberty $::env(INK_LIB)
  puts "$label: view $::env(INK_LIB)"
  read_verilog $top_build/final.v
  link_design mpa_top
} elseif {$view eq "flat"} {
  read_verilog $::env(INK_BUILD)/final.v
  read_verilog $top_build/final.v
  link_design -hier mpa_top
  foreach cell [get_cells u_ink*] {
    if {[regexp {^u_ink\d+$} [get_full_name $cell]]} {
      read_spef -path [get_full_name $cell] $::env(INK_BUILD)/final.spef
    }
  }
} else {
  error "unknown view $view"
}
read_spef $::env(TOP_SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/mpa_top.sdc
set_propagated_clock [all_clocks]

# The clock-to-output segment, from the top's driver of the partition's clock pin to the
# top's first load of the partition's output. Both ends are top cells, so the model and the
# flat design share them.
proc segment {driver load edge} {
  global delay
  expr {[get_property [get_pins $load] arrival_${delay}_$edge] - [get_property [get_pins $driver] arrival_${delay}_rise]}
}

if {$view eq "model"} {
  # WORST PATH OUT OF A PARTITION
  set outputs [get_pins -of_objects [get_cells u_ink*] -filter "direction == output"]
  if {[info exists ::env(DERATE_PIN)] && $::env(DERATE_PIN) ne ""} {
    set outputs [get_pins $::env(DERATE_PIN)]
  }
  set end [lindex [find_timing_paths -path_delay $delay -through $outputs -sort_by_slack -group_path_count 1] 0]
  if {$end eq ""} {
    error "no path through a partition output"
  }
  set points [get_property $end points]
  set output ""
  foreach point $points next [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [regexp {^u_ink\d+/} [get_full_name $pin]]} {
      set output [get_full_name $pin]
      set arrival [get_property $point arrival]
      set load [get_full_name [get_property $next pin]]
      break
    }
  }
  if {$output eq "" || $load eq ""} {
    error "the worst path has no partition output with a load behind it"
  }
  puts [format "%s: path %s to %s, slack %.1f ps" $label $output \
    [get_full_name [get_property $end endpoint]] [get_property $end slack]]

  # The edge at the output is the one whose arrival the path carries.
  set edge rise
  if {abs([get_property [get_pins $output] arrival_${delay}_fall] - $arrival) <
      abs([get_property [get_pins $output] arrival_${delay}_rise] - $arrival)} {
    set edge fall
  }
  set clock [regsub {/.*$} $output /core_clk]
  set driver [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $clock]] -filter "direction == output"]]
  puts "$label: pins $driver $clock $output $edge $load"

  # ARC AS TIMED
  set arc [expr {$arrival - [get_property [get_pins $clock] arrival_${delay}_rise]}]
  puts [format "%s: derated arc %.3f ps, segment %.3f ps" $label $arc [segment $driver $load $edge]]

  # The delay calculation names the slew and load of its table lookup. Of the two arcs of
  # an output, the late one serves max and the early one min.
  set mark [dict get {rise ^ fall v} $edge]
  with_output_to_variable text [list report_dcalc -from [get_pins $clock] -to [get_pins $output] -$delay -digits 3]
  set lookups {}
  set head "[regsub {^[^/]*/} $output {}] $mark"
  foreach block [lrange [split [string map [list "core_clk ^ -> " \x01] $text] \x01] 1 end] {
    if {[string first $head $block] != 0} continue
    if {[regexp {Ceff=([0-9.]+)} $block -> load_cap] && [regexp {input_net_transition = ([0-9.]+)} $block -> slew]
        && [regexp {Table value = ([0-9.]+)} $block -> table]} {
      lappend lookups [list $table $slew $load_cap]
    }
  }
  if {![llength $lookups]} {
    error "report_dcalc gives no table for $output"
  }
  set lookups [lsort -real -index 0 $lookups]
  lassign [lindex $lookups [expr {$delay eq "max" ? "end" : 0}]] table slew load_cap
  puts [format "%s: lookup slew %.3f ps, load %.3f fF, table %.3f ps" $label $slew $load_cap $table]
  report_checks -path_delay $delay -through [get_pins $output] -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  puts $text
} else {
  # The pins come from the model view's log, so both views time the same segment.
  set pins ""
  set log [open $::env(DERATE_MODEL_LOG)]
  foreach line [split [read $log] "\n"] {
    regexp "^derate model $corner $delay: pins (.*)$" $line -> pins
  }
  close $log
  if {[llength $pins] != 5} {
    error "$::env(DERATE_MODEL_LOG) names no pins for $corner $delay"
  }
  lassign $pins driver clock output edge load
  puts [format "%s: derated segment %.3f ps" $label [segment $driver $load $edge]]
  report_checks -path_delay $delay -through [get_pins $load] -format full_clock_expanded -fields {slew cap input_pins} -digits 3
}

# WITHOUT DERATE
unset_timing_derate
if {$view eq "model"} {
  set arc [expr {[get_property [get_pins $output] arrival_${delay}_$edge] - [get_property [get_pins $clock] arrival_${delay}_rise]}]
  puts [format "%s: plain arc %.3f ps, segment %.3f ps" $label $arc [segment $driver $load $edge]]
} else {
  puts [format "%s: plain segment %.3f ps" $label [segment $driver $load $edge]]
}
