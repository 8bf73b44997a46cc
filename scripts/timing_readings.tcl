set readings_dir $::env(READINGS_DIR)
set reading_level $::env(READINGS_LEVEL)
set rows {}

proc need {args} {
  foreach file $args {
    if {![file isfile $file] || [file size $file] == 0} {
      error "readings: no $file"
    }
  }
}

proc row {key value} {
  global rows
  lappend rows $key $value
}

proc ps {value} {
  format %.2f [expr {abs($value) < 0.005 ? 0.0 : $value}]
}

proc read_file {file} {
  need $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_rows {} {
  global readings_dir rows
  set channel [open $readings_dir/$::env(READING).tsv w]
  foreach {key value} $rows {
    puts $channel "$key\t$value"
    puts "readings $::env(READING): $key: $value"
  }
  close $channel
}

proc rows_of {name} {
  global readings_dir
  set found [dict create]
  foreach line [split [string trim [read_file $readings_dir/$name.tsv]] \n] {
    lassign [split $line \t] key value
    dict set found $key $value
  }
  return $found
}

# SIGN-OFF RUNS
# A run of another layout than the one read here cannot be compared, so it stops the reading.
# A sign-off run is named after its build folder (mpa_top, or mpa_wide for the same design).
proc signoff_run {runs build} {
  set level [file tail $build]
  set run $runs/$level
  set digest [lindex [exec sha256sum $build/final.def] 0]
  if {![regexp "\"\[^\"\]*$level/final\\.def\": \"(\[0-9a-f\]+)\"" [read_file $run/report.json] -> taken]} {
    error "readings: $run/report.json names no final.def of $level"
  }
  if {$taken ne $digest} {
    error "readings: the sign-off run in $run timed another $level layout than $build/final.def"
  }
  return $run/parasitics/FF.spef
}

# Hold slack of the port, worst hold and budget reference, in ns
proc signoff_figures {run port} {
  set table [read_file $run/timing/func/FF/sta.tsv]
  set worst ""
  foreach line [split $table \n] {
    set fields [split $line \t]
    if {[lrange $fields 0 1] eq {slack min}} {
      lassign [lrange $fields 4 5] slack end
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $end]
      }
      if {$end eq $port} {
        set figure $slack
      }
    } elseif {[lrange $fields 0 1] eq {reference core_clk}} {
      set reference [lrange $fields 2 3]
    }
  }
  if {![info exists figure] || ![info exists reference]} {
    error "readings: $run/timing/func/FF/sta.tsv holds no hold slack for $port or no core_clk reference"
  }
  return [list $figure $worst $reference]
}

# EGRESS TRACE
proc report_pins {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> time pin]} {
      lappend pins [list $pin $time]
    }
  }
  return $pins
}

proc trace_egress {port options} {
  set options [concat [list -to [get_ports $port] -path_delay min] $options]
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} {
    error "readings: no hold path to $port"
  }
  with_output_to_variable text { report_checks {*}$options -format full_clock_expanded -fields input_pins -digits 2 }
  set at [string first "data arrival time" $text]
  if {$at < 0 || ![regexp {^([^/]+)/} [get_full_name [get_property $path startpoint]] -> partition]} {
    error "readings: cannot read the hold report to $port"
  }
  set launch [report_pins [string range $text 0 $at]]
  set capture [report_pins [string range $text $at end]]
  set inside [lsearch -all -glob -index 0 $launch $partition/*]
  if {[llength $inside] == 0 || [llength $launch] < 4 || [llength $capture] == 0} {
    error "readings: the hold path to $port does not leave a partition"
  }

  set clock_in [lindex $launch [lindex $inside 0] 1]
  set out [lindex $launch [lindex $inside end] 1]
  lassign [lindex $launch end-1] driver_pin driver_out
  set arrival [lindex $launch end 1]
  set driver [get_property [get_property [get_pins $driver_pin] instance] ref_name]

  set reference [get_full_name [get_property $path endpoint_clock_pin]]
  lassign [lindex $capture end] last late
  if {$last ne $reference} {
    error "readings: the hold report to $port ends at $last, not at the reference $reference"
  }
  set early [get_property [get_pins $reference] arrival_min_rise]
  set uncertainty 0.0
  set credit 0.0
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text -> external]} {
    error "readings: $port has no output delay"
  }
  set budget [expr {-$external}]
  set kind netlist
  if {[llength [get_lib_cells -quiet -of_objects [get_cells $partition]]]} {
    set kind view
  }

  list \
    "egress port" $port \
    "egress partition" "$partition $kind" \
    "egress clock at the partition" [ps $clock_in] \
    "egress partition, clock to output" [ps [expr {$out - $clock_in}]] \
    "egress driver" "[ps [expr {$driver_out - $out}]] $driver" \
    "egress wire to the port" [ps [expr {$arrival - $driver_out}]] \
    "egress port arrival" [ps $arrival] \
    "egress budget, -min" [ps $budget] \
    "egress hold uncertainty" [ps $uncertainty] \
    "egress reference register" [file dirname $reference] \
    "egress reference early, late" "[ps $early], [ps $late]" \
    "egress reference midway" [ps [expr {($early + $late) / 2}]] \
    "egress reconvergence credit" [ps [expr {-$credit}]] \
    "egress required" [ps [get_property $path required]] \
    "egress slack, reference late" [ps [get_property $path slack]] \
    "egress slack, reference early" [ps [expr {$arrival - $early - $budget - $uncertainty}]]
}

# Registers that the budget reference is picked among, as the constraints pick it,
# with their mean arrival midway between early and late. One corner a session only.
proc register_means {} {
  set count [dict create all 0 top 0]
  set sum [dict create all 0.0 top 0.0]
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set midway [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set groups all
    if {![regexp {^u_ink\d+/} [get_full_name $pin]]} {
      lappend groups top
    }
    foreach group $groups {
      dict incr count $group
      dict set sum $group [expr {[dict get $sum $group] + $midway}]
    }
  }
  foreach group {all top} label {"registers for the reference" "the top's own registers"} {
    if {[dict get $count $group] == 0} {
      error "readings: no register on core_clk"
    }
    row "egress $label" "[dict get $count $group], mean [ps [expr {[dict get $sum $group] / [dict get $count $group]}]]"
  }
}

proc worst_egress {options} {
  set path [lindex [find_timing_paths -to [get_ports {eg*_valid eg*_data[*]}] -path_delay min {*}$options] 0]
  if {$path eq ""} {
    error "readings: no hold path to an egress port"
  }
  get_full_name [get_property $path endpoint]
}

# Every reading traces the port of the first one, unless a port is named.
proc traced_port {options} {
  global readings_dir
  if {[info exists ::env(READINGS_PORT)] && $::env(READINGS_PORT) ne ""} {
    return $::env(READINGS_PORT)
  }
  if {[file exists $readings_dir/$::env(READINGS_FIRST).tsv]} {
    return [dict get [rows_of $::env(READINGS_FIRST)] "egress port"]
  }
  worst_egress $options
}

# CLOCK SPREAD
# Late arrivals at the flops on core_clk, counted as make top-flat counts the skew
proc ends {list} {
  set sorted [lsort -real -index 1 $list]
  concat [lindex $sorted 0] [lindex $sorted end]
}

proc clock_spread {} {
  set functional {}
  set spares {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![regexp {^(SDF|DFF)} $cell]} continue
    if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
    set name [get_full_name $pin]
    set entry [list [file dirname $name] [get_property $pin arrival_max_rise]]
    if {[regexp {(^|/)spare_\w+_flop_\d+/CLK$} $name]} {
      lappend spares $entry
    } else {
      lappend functional $entry
    }
  }
  if {[llength $functional] == 0 || [llength $spares] == 0} {
    error "readings: no functional or no spare flop on core_clk"
  }
  foreach label {all functional spare} list [list [concat $functional $spares] $functional $spares] {
    lassign [ends $list] first_name first last_name last
    row "spread $label flops" [llength $list]
    row "spread $label earliest" "[ps $first] $first_name"
    row "spread $label latest" "[ps $last] $last_name"
    set skew($label) [expr {$last - $first}]
  }
  lassign [ends $functional] - first - last
  set earlier 0
  set later 0
  foreach entry $spares {
    set time [lindex $entry 1]
    if {$time < $first} { incr earlier }
    if {$time > $last} { incr later }
  }
  row "spread spares outside the functional spread" "$earlier earlier, $later later"
  row "spread skew, all flops" [ps $skew(all)]
  row "spread skew, functional flops" [ps $skew(functional)]
  row "spread a used spare adds" [ps [expr {$skew(all) - $skew(functional)}]]
}

# TABLE
proc table_cell {found reading key} {
  if {[dict exists $found $reading $key]} {
    return [dict get $found $reading $key]
  }
  return -
}

if {$reading_level eq "table"} {
  set readings $::env(READINGS)
  set found [dict create]
  set lines {}
  foreach reading $readings {
    dict set found $reading [rows_of $reading]
  }
  foreach group {egress spread} {
    set keys {}
    set columns {}
    foreach reading $readings {
      foreach key [dict keys [dict get $found $reading]] {
        if {[lindex $key 0] ne $group} continue
        if {$key ni $keys} { lappend keys $key }
        if {$reading ni $columns} { lappend columns $reading }
      }
    }
    if {[llength $keys] == 0} {
      error "readings: no $group rows in $readings"
    }
    set labels [lmap key $keys { string range $key [string length $group]+1 end }]
    set widths [list [tcl::mathfunc::max {*}[lmap label $labels { string length $label }]]]
    foreach reading $columns {
      set width [string length $reading]
      foreach key $keys {
        set width [expr {max($width, [string length [table_cell $found $reading $key]])}]
      }
      lappend widths $width
    }
    lappend lines ""
    set line [format "%-*s" [lindex $widths 0] $group]
    foreach reading $columns width [lrange $widths 1 end] {
      append line [format "  %-*s" $width $reading]
    }
    lappend lines $line
    foreach key $keys label $labels {
      set line [format "%-*s" [lindex $widths 0] $label]
      foreach reading $columns width [lrange $widths 1 end] {
        append line [format "  %-*s" $width [table_cell $found $reading $key]]
      }
      lappend lines $line
    }
  }
  set channel [open $readings_dir/readings.txt w]
  puts $channel [join $lines \n]
  close $channel

# TOP WITH THE PARTITION VIEWS
# Loaded as make top-kept-cells loads it, or with SS and FF in one session as the
# layout's own stages load it. The constraints are read again after the parasitics,
# so that the budget reference is picked on those wires.
} elseif {$reading_level eq "top"} {
  source flow/mpa_top/setup.tcl
  set_thread_count 4
  set ::clock_tree_built 1
  set corners $::env(READINGS_CORNERS)
  set spef $build/final.spef
  if {$::env(SIGNOFF_RUNS) ne ""} {
    set run $::env(SIGNOFF_RUNS)/[file tail $build]
    set spef [signoff_run $::env(SIGNOFF_RUNS) $build]
  }
  need $build/final.odb $spef $partition_lef $partition_lib
  puts "readings: parasitics $spef"
  set options {}
  if {$corners eq "FF"} {
    load_top_fast final
    read_spef $spef
  } else {
    load_top_corners final
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    set options {-corner FF}
  }
  read_sdc $sdc
  row "egress mode" $mode
  row "egress corners loaded" $corners
  row "egress extraction" [expr {[info exists run] ? "sign-off" : "flow"}]
  if {$corners eq "FF"} {
    register_means
  }
  set port [traced_port $options]
  set trace [trace_egress $port $options]

  # Sign-off picks the budget reference on its own extraction, and its pick replaces
  # the one made here.
  if {[info exists run]} {
    set script [read_file $run/timing/func/FF/sta.tcl]
    set view [file tail [string map {_SS.lib _FF.lib} $partition_lib]]
    if {[string first /$view\" $script] < 0 || ![regexp {"SIGNOFF_MODE" "func"} $script]} {
      error "readings: the sign-off run's FF timing read no $view in func mode"
    }
    set pattern "\"\[^\"\]*/[string map {. \.} $view]\": \"(\[0-9a-f\]+)\""
    if {![regexp $pattern [read_file $run/report.json] -> taken]
        || $taken ne [lindex [exec sha256sum [file dirname $partition_lib]/$view] 0]} {
      error "readings: the sign-off run read another $view than the one in [file dirname $partition_lib]"
    }
    lassign [signoff_figures $run $port] figure worst reference
    lassign $reference pin arrival
    set_output_delay [dict get $trace "egress budget, -min"] -min -clock core_clk -reference_pin [get_pins $pin] [get_ports $port]
    set trace [trace_egress $port $options]
    lappend trace \
      "egress sign-off's reference midway" [ps [expr {$arrival * 1000}]] \
      "egress sign-off's slack" [ps [expr {$figure * 1000}]] \
      "egress sign-off's worst hold" "[ps [expr {[lindex $worst 0] * 1000}]] [lindex $worst 1]"
  }
  foreach {key value} $trace {
    row $key $value
  }
  write_rows

# FLAT DESIGN
} elseif {$reading_level eq "flat"} {
  source flow/common/asap7.tcl
  source flow/common/stage.tcl
  set macros {fakeram_256x64 fakeregfile_64x64}
  set top_build $::env(TOP_BUILD)
  set partition_build $::env(INK_BUILD)
  set corner $::env(READINGS_CORNERS)
  set_thread_count 4

  set top_spef $top_build/final.spef
  set partition_spef $partition_build/final.spef
  if {$::env(SIGNOFF_RUNS) ne ""} {
    set top_spef [signoff_run $::env(SIGNOFF_RUNS) $top_build]
    set partition_spef [signoff_run $::env(SIGNOFF_RUNS) $partition_build]
  }
  need $partition_build/final.v $top_build/final.v $top_spef $partition_spef
  puts "readings: parasitics $top_spef and $partition_spef"
  read_kit $corner
  read_verilog $partition_build/final.v
  read_verilog $top_build/final.v
  link_design -hier mpa_top
  set partitions [lsearch -all -inline -regexp [lmap inst [get_cells u_ink*] { get_full_name $inst }] {^u_ink\d+$}]
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
  read_spef $top_spef
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc constraints/mpa_top.sdc
  set_propagated_clock [all_clocks]

  if {$corner eq "FF"} {
    row "egress mode" func
    row "egress corners loaded" $corner
    row "egress extraction" [expr {$::env(SIGNOFF_RUNS) ne "" ? "sign-off" : "flow"}]
    register_means
    foreach {key value} [trace_egress [traced_port {}] {}] {
      row $key $value
    }
  }
  clock_spread
  write_rows
} else {
  error "readings: unknown level $reading_level"
}
