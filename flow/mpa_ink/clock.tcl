source flow/mpa_ink/setup.tcl

# The fast corner alone. Hold binds there, and the tree is balanced there: built at
# SS, its gated branches came out 20 to 40 ps ahead of the free ones at FF, where
# the port registers then sat late against the mean arrival that the input
# budgets count from, at two or three delay cells an input.
read_kit FF
load_stage place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well apart
# from the registers around them, so their clock pins leave core_clk for the
# build and join a leaf of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[[$iterm getNet] getName] ne "core_clk"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# SPARE FLOP CLOCK PINS
# The spare flops sit in the logic band, where every register is behind a clock
# gate. As sinks of the free tree they took branches of their own across the
# band, and the builder went to a shallower tree of larger buffers (ink-25).
# They leave core_clk for the build and each joins the nearest free-running leaf
# afterwards, so that a fix can load any register from it (release 1.3's fix had
# to move a spare's clock pin off a gated leaf first).
set spare_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  lappend spare_clock_pins $iterm
}

# CLOCK TREE
# The tree runs on M5, whose resistance is well under the platform's single
# clock wire figure. Skew is bounded so that the tree does not spend it on timing.
# Sign-off holds clock pins to 60 ps of slew at the typical corner, about 1.3
# times the slew at FF, so the tree aims at 40 ps here (49 ps at TT in ink-21).
# It is then evened out to 15 ps, gated branches and free ones alike.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30 -max_slew 40

# SPARE FLOPS ON THE NEAREST FREE LEAF
# Free-running leaves are those reached through buffers alone, from the clock net.
proc ungated_leaves {block} {
  set leaves {}
  set pending [list [$block findNet core_clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves [ungated_leaves $block]
foreach spare $spare_clock_pins {
  lassign [$spare getAvgXY] found x y
  set nearest {}
  set least {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$least eq "" || $distance < $least} {
        set least $distance
        set nearest $net
      }
    }
  }
  $spare connect $nearest
  puts [format "clock: %s on %s, %.1f um from its nearest sink" [[$spare getInst] getName] [$nearest getName] \
    [expr {double($least) / [$block getDbUnitsPerMicron]}]]
}
even_clock_tree 15

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own, since its clock pins take 25 fF
# each, too much to add to a register leaf. The buffer is fed from the net
# that drives the parent of the nearest leaf of the ungated tree, so the SRAM
# is clocked one stage ahead of the registers around it. Its inputs ask for
# 50 ps of hold, which would cost several delay cells a pin at the fast
# corner, and its read path takes the time gained. Leaves behind a clock gate
# are left out, since they stop between enables.
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_clock_lead 2
set leaf_drivers {}
foreach net [ungated_leaves $block] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaf_drivers [list [$iterm getInst] $x $y]
    }
  }
}

set sram_pins [dict create]
foreach iterm $sram_clock_pins {
  dict lappend sram_pins [$iterm getInst] $iterm
}
set index 0
dict for {sram pins} $sram_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest {}
  set least {}
  foreach entry $leaf_drivers {
    lassign $entry driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$least eq "" || $distance < $least} {
      set least $distance
      set nearest $driver
    }
  }
  incr index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  set source [[$nearest findITerm A] getNet]
  for {set stage 0} {$stage < $sram_clock_lead} {incr stage} {
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  # beside the pin edge, outside the 2 um halo
  set box [$sram getBBox]
  set units [$block getDbUnitsPerMicron]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 4 * $units}]
  } else {
    set x [expr {[$box xMax] + 3 * $units}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock: [$sram getName] on clkbuf_sram_$index, on [$source getName] above [$nearest getName]"
}
global_connect
detailed_placement

# SCAN CHAINS
source flow/common/scan_restitch.tcl
source flow/common/scan_stitch.tcl

# PORT BUDGETS
# Budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# AREA
# Every path meets at FF, so this repair only sizes cells down and takes out
# buffers that timing-driven placement put in by its wire estimates (in ink-21,
# 386 buffers out and 497 cells smaller). The global-route stage then repairs
# setup at SS on global routes (9 buffers back, 594 cells larger). Without this
# pass two trial layouts kept 0.3 and 0.5 points more utilization. Hold is
# repaired on global routes, one corner at a time.
repair_timing -setup
detailed_placement
check_placement
check_macros
check_supplies

# REPORTS
estimate_parasitics -placement
check_constrained
report_clock_skew
report_corner_slacks FF
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_vt_mix
report_utilization
save_stage clock
