# TOOL OPTIONS
# Settings and steps that only the installed layout tool has come from the tool
# layer. Without it a step that OpenROAD lacks does nothing.
set hold_repair_options {}
proc even_clock_tree {max_skew} {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}

# DESIGN LOADING
# The corner of a session with one corner, which the partition's constraints read.
proc read_kit {corner} {
  global tech_lef cell_lefs macros
  set ::kit_corner $corner
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [asap7_macro_files $macros lef]] {
    read_lef $lef
  }
  foreach lib [concat [asap7_cell_libs $corner] [asap7_macro_files $macros lib]] {
    read_liberty $lib
  }
}

# Several corners in one session, for repair; the views and reports take one each.
proc read_kit_corners {corners} {
  global tech_lef cell_lefs macros
  set ::kit_corner ""
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [asap7_macro_files $macros lef]] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [asap7_cell_libs $corner] [asap7_macro_files $macros lib]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc read_constraints {} {
  global sdc platform_dir dont_use_cells
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# TIE CELLS ON MACROS
# Repair gives every pin of a wide constant bus into a macro a tie cell of its
# own, for the wire and pin count of the net. A constant net never switches and
# the ties have no capacitance limit, so one tie of each kind serves all the
# pins of one macro. The shared net is kept whole from then on.
proc merge_macro_ties {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq {} || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set macros {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set load [$iterm getInst]
      if {![[$load getMaster] isBlock]} {
        set macros {}
        break
      }
      lappend macros [$load getName]
    }
    if {[llength [lsort -unique $macros]] != 1 || [llength [$net getBTerms]]} continue
    dict lappend groups [list [$master getName] [lindex $macros 0]] $inst
  }
  set removed 0
  dict for {key ties} $groups {
    set keep [lindex $ties 0]
    set shared {}
    foreach iterm [$keep getITerms] {
      if {[$iterm isOutputSignal]} { set shared [$iterm getNet] }
    }
    foreach tie [lrange $ties 1 end] {
      foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          $load disconnect
          $load connect $shared
        }
        $iterm disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $tie
      incr removed
    }
    $shared setDoNotTouch 1
  }
  puts "ties: $removed merged into [dict size $groups] on macros"
}

# PORT BUFFERS
# An input that reaches logic, and not only its port register, gets a buffer
# of its own, so that the outside drives one known pin. With every_load set,
# so does an input that drives a register directly, and only buffers and delay
# cells count as a buffer. The buffer is dont_touch, since an area pass would
# take it out again.
proc buffer_logic_ports {buffer_cell {every_load 0}} {
  set block [ord::get_db_block]
  set buffered {^(BUF|HB)}
  if {!$every_load} {
    set buffered {^(SDF|DFF|ICG|BUF)}
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name eq "core_clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set reaches_logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp $buffered [$master getName]]} {
        set reaches_logic 1
      }
    }
    if {!$reaches_logic} continue
    regsub -all {[][]} $name _ label
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -buffer_name port_buffer_$label -net_name port_$label
    foreach iterm [$net getITerms] {
      if {[string match port_buffer_* [[$iterm getInst] getName]]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
    incr added
  }
  puts "port buffers: $added added"
}

# CHECKS
# Each stops the run, so that make keeps no output of a stage that failed.
proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  if {[string trim $text] ne ""} {
    puts $text
    error "unconstrained endpoints or other timing setup faults"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
      error "macro $name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# FIGURES
# Standard-cell area with taps and without fill and decap, over the core less the macros.
proc report_utilization {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set free [expr {$core_area - $macro_area}]
  puts [format "core %.1f um2, macros %.1f um2, free %.1f um2" $core_area $macro_area $free]
  puts [format "standard cells %d, %.1f um2, utilization %.2f%%" $cells $cell_area [expr {100.0 * $cell_area / $free}]]
  return [expr {100.0 * $cell_area / $free}]
}

# SLVT share of the standard cells, held to the limit of every level
proc report_vt_mix {{slvt_limit 32.0}} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
      incr total
    }
  }
  puts [format "Vt mix over %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
  if {100.0 * [dict get $counts SL] / $total > $slvt_limit} {
    error "SLVT cells are over $slvt_limit% of the standard cells"
  }
}

# Worst setup and hold slack at each loaded corner
proc report_corner_slacks {corners} {
  if {[llength $corners] == 1} {
    puts [format "slack %s: setup %.1f ps, hold %.1f ps" $corners [worst_slack -max] [worst_slack -min]]
    return
  }
  foreach corner $corners {
    puts [format "slack %s: setup %.1f ps, hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
