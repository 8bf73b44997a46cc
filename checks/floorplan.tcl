set level $::env(LEVEL)
set def_file $::env(DEF)
set failures 0

proc fail {text} {
  global failures
  puts "floorplan: FAIL $text"
  incr failures
}

proc pass {text} {
  puts "floorplan: ok $text"
}

# TARGETS
# From the specification's floorplan, scan and routing sections.
set targets [dict create \
  mpa_ink [dict create \
    flow mpa_ink \
    utilization {51.0 53.0} \
    keep_out 2.0 \
    top_layer M6 \
    chains 2 \
    unscanned {} \
    pin_sides {south {eg_valid eg_data*} north *} \
    orient {fakeram_256x64 {MY R0} fakeregfile_64x64 {R0}} \
    placed_orient {}] \
  mpa_top [dict create \
    flow mpa_top \
    utilization {} \
    keep_out 0.0 \
    top_layer M7 \
    chains 19 \
    unscanned {*sync.*} \
    pin_sides {north {in_*}} \
    orient {mpa_ink {R0 MY}} \
    placed_orient {u_ink0 R0 u_ink1 R0 u_ink2 R0 u_ink3 R0 u_ink4 MY u_ink5 MY u_ink6 MY u_ink7 MY}] \
  mpa_wide [dict create \
    flow mpa_top \
    utilization {} \
    keep_out 0.0 \
    top_layer M7 \
    chains 19 \
    unscanned {*sync.*} \
    pin_sides {south {eg* core_clk} west {ml_* fab_clk *_rst_n scan_en test_mode {scan_in\[18\]} {scan_out\[18\]}}
      north {in_* scan_in* scan_out*}} \
    orient {mpa_ink {R0 MY}} \
    placed_orient {u_ink0 R0 u_ink1 R0 u_ink2 R0 u_ink3 R0 u_ink4 R0 u_ink5 R0 u_ink6 R0 u_ink7 R0}]]
set target [dict get $targets $level]

# LOAD
source flow/common/asap7.tcl
set macros {fakeram_256x64 fakeregfile_64x64}
read_lef $tech_lef
foreach lef [concat $cell_lefs [asap7_macro_files $macros lef]] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}
if {![file readable $def_file]} {
  fail "$def_file cannot be read"
  exit 1
}
read_def $def_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc area_um2 {box} {
  global units
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $units / $units}
}

# UTILIZATION
# Standard-cell area, taps and end caps included, fill and decap aside, over the
# core less the macros.
set cell_area 0.0
set macro_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
    lappend macro_boxes $inst
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set free_area [expr {[area_um2 $core] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set bounds [dict get $target utilization]
if {[llength $bounds] == 2} {
  lassign $bounds low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.2f%% outside %.1f to %.1f%%" $utilization $low $high]
  } else {
    pass [format "utilization %.2f%%" $utilization]
  }
} else {
  puts [format "floorplan: utilization %.2f%% (no target at this level)" $utilization]
}

# MACROS
# Each macro is placed, inside the core, in its planned orientation. A partition at the
# top has an orientation of its own.
set orient_rules [dict get $target orient]
set before $failures
foreach inst $macro_boxes {
  set master_name [[$inst getMaster] getName]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
    continue
  }
  set allowed {}
  if {[dict exists $orient_rules $master_name]} {
    set allowed [dict get $orient_rules $master_name]
  }
  if {[dict exists $target placed_orient [$inst getName]]} {
    set allowed [dict get $target placed_orient [$inst getName]]
  }
  if {$allowed ne {}} {
    if {[lsearch -exact $allowed [$inst getOrient]] < 0} {
      fail "macro [$inst getName] is [$inst getOrient], not one of $allowed"
    }
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
if {$failures == $before} {
  pass "[llength $macro_boxes] macros placed and oriented"
}

# KEEP-OUTS
# No standard cell within the keep-out around a macro.
set keep_out [expr {round([dict get $target keep_out] * $units)}]
set intruders 0
if {$keep_out > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[regexp {^TAPCELL} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $keep_out && [$box xMin] < [$mbox xMax] + $keep_out &&
          [$box yMax] > [$mbox yMin] - $keep_out && [$box yMin] < [$mbox yMax] + $keep_out} {
        incr intruders
        if {$intruders <= 5} {
          fail "cell [$inst getName] lies within the keep-out of [$macro getName]"
        }
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs clear"
} elseif {$intruders > 5} {
  fail "$intruders cells in keep-outs in all"
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $cy}] south [expr {$cy - [$die yMin]}] \
    west [expr {$cx - [$die xMin]}] east [expr {[$die xMax] - $cx}]]
  set best ""
  set least {}
  foreach {side distance} $distances {
    if {$least eq "" || $distance < $least} {
      set least $distance
      set best $side
    }
  }
  return $best
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name has no shape"
    continue
  }
  set expected ""
  dict for {edge patterns} [dict get $target pin_sides] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
    }
  }
  if {$expected eq ""} continue
  set side [pin_side $bterm]
  if {$side ne $expected} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "pin $name is on the $side edge, not the $expected edge"
    }
  }
}
if {$misplaced == 0} {
  pass "pin sides"
} elseif {$misplaced > 5} {
  fail "$misplaced pins on the wrong edge in all"
}

# ROUTING LAYERS
# The flow's signal layers must end at the level's top layer.
# The flow's setup is read for its settings alone.
set ::env(BUILD_DIR) [file dirname $def_file]
proc set_thread_count {count} {}
source flow/[dict get $target flow]/setup.tcl
set top_layer [lindex [split $signal_layers -] end]
if {$top_layer ne [dict get $target top_layer]} {
  fail "flow routes signals up to $top_layer, not [dict get $target top_layer]"
} else {
  pass "signal layers $signal_layers"
}

# SCAN CHAINS
# Every flop is a scan flop, and each chain runs from its scan_in port through
# scan flops of one clock to its scan_out port.
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name] && ![regexp {^DFFASRHQN} $master_name]} {
    # Synchronizer stages stay off the chains.
    set exempt 0
    foreach pattern [dict get $target unscanned] {
      if {[string match $pattern [$inst getName]]} { set exempt 1 }
    }
    if {$exempt} continue
    incr plain
    if {$plain <= 5} {
      fail "register [$inst getName] ($master_name) is not a scan flop"
    }
  }
}

proc next_on_chain {net {depth 0}} {
  # The flop whose SI the net drives, a partition's scan input, or the scan_out
  # port, through the buffers or inverters that repair has put on the way. At the
  # top a long chain section can hold a dozen of them.
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list inst [$iterm getInst]]
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      return [list partition $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth >= 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
    set step [next_on_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {[llength $step] == 2} {
      return $step
    }
  }
  return {}
}

set chained 0
set chains 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "$name is not connected"
    continue
  }
  set length 0
  set step [next_on_chain $net]
  set visited [dict create]
  set ending ""
  set through {}
  while {[llength $step] == 2} {
    lassign $step kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {$kind eq "partition"} {
      set partition [$object getInst]
      set out [$partition findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        break
      }
      lappend through [$partition getName]
      set step [next_on_chain [$out getNet]]
      continue
    }
    if {[dict exists $visited [$object getName]]} {
      fail "chain from $name loops at [$object getName]"
      break
    }
    dict set visited [$object getName] 1
    incr length
    set out [$object findITerm QN]
    if {$out eq "NULL"} {
      set out [$object findITerm Q]
    }
    set step [next_on_chain [$out getNet]]
  }
  if {$ending eq ""} {
    fail "chain from $name ends after $length flops without reaching a scan output"
    continue
  }
  incr chains
  incr chained $length
  set via [expr {[llength $through] > 0 ? ", through [join $through {, }]" : ""}]
  puts "floorplan: chain $name -> $ending, $length flops$via"
}
if {$chains != [dict get $target chains]} {
  fail "$chains chains, not [dict get $target chains]"
}
if {$chained != $flops} {
  fail "$chained of $flops scan flops are on a chain"
} else {
  pass "$flops scan flops on $chains chains"
}

if {$failures > 0} {
  puts "floorplan: FAIL ($failures)"
  exit 1
}
puts "floorplan: PASS"
