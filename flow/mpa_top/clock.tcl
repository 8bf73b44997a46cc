source flow/mpa_top/setup.tcl
load_top_corners place
set reports $build/reports

# SPARE FLOP CLOCK PINS
# Sinks of the tree, the spare flops drew branches of their own to clusters away from
# other registers. They leave their clock for the build, and each joins the nearest
# free-running leaf of that same clock afterwards, so that it stays on its scan chain's
# domain and can serve any fix. On gated leaves (top-33) the equivalence check could not
# decide the next state of three mask-load spares.
set block [ord::get_db_block]
set spare_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  lappend spare_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# CLOCK TREES
# core_clk enters at the notch corner. Its tree takes the eight partition clock pins and
# the hub's registers as sinks, and counts each pin with the partition's own insertion
# delay from its timing view, so that the partitions' registers are clocked with the
# top's. The trunk runs on M5 and above, whose resistance is well under the platform's
# single clock wire figure. fab_clk feeds the mask-load FIFO in the hub alone.
# BUFx12f is offered for the root alone. Offered for the branches too, on one placement, it
# took the tree from 0.53 to 0.64 mW of estimated power and its skew from 25 to 34 ps.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -max_skew 30 -max_slew 55

# SPARE FLOPS ON THE NEAREST FREE LEAF
# The walk goes through buffers and inverters only, so that no leaf behind a clock gate
# is taken.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach spare $spare_clock_pins {
  lassign $spare iterm clock
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  set least {}
  foreach net [register_leaves [$block findNet $clock]] {
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$least eq "" || $distance < $least} {
        set least $distance
        set nearest $net
      }
    }
  }
  if {$nearest eq ""} {
    error "clock: no leaf of $clock for [[$iterm getInst] getName]"
  }
  $iterm connect $nearest
  puts [format "clock: %s on %s leaf %s, %.1f um from its nearest sink" [[$iterm getInst] getName] $clock \
    [$nearest getName] [expr {double($least) / [$block getDbUnitsPerMicron]}]]
}

# PORT BUDGETS
# Budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The egress of inks 0 to 2, whose ports lie right under them, drops on M7 from the
# partition's south edge to the notch's north edge, with one driver and no room for a hold
# cell. A drop shorter than 20 um (ink 2
# sits 10 um over the notch edge) leaves its outputs at the port too early for the hold
# budget at FF, so such a partition is clocked one buffer later, about 20 ps at SS and
# 10 ps at FF. The longer drops need that time for setup at SS and keep the balanced clock.
set ink_clock_buffer BUFx12f_ASAP7_75t_R
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mpa_ink"} continue
  set name [$inst getName]
  regexp {(\d+)$} $name -> index
  lassign [[$inst findITerm eg_valid] getAvgXY] found pin_x pin_y
  set port [$block findBTerm eg${index}_valid]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set box [$inst getBBox]
  if {[$port_box xMin] < [$box xMin] || [$port_box xMax] > [$box xMax]} continue
  set drop [expr {($pin_y - [$port_box yMax]) / double($units)}]
  puts [format "clock: %s egress drop %.1f um" $name $drop]
  if {$drop >= $short_drop || $short_drop_fix ne "clock"} continue
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  insert_buffer -buffer_cell $ink_clock_buffer -load_pins [get_pins $name/core_clk] \
    -buffer_name clkbuf_$name -net_name clknet_$name \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units) + 1.0}]]
  puts "clock: $name clocked one buffer later"
}

# LARGE CLOCK BUFFERS BETWEEN THE STRAPS
# The root buffer landed at the east end of a channel row, 8.3 um along the 18 nm M1 rail
# from the channel's only VSS strap, and dropped 9.3 mV at SS from the top's own power
# alone. The root buffer of each clock goes midway between the nearest VSS and VDD M7
# straps that reach its row, so that both rails feed it from 2.5 um. Moving every
# BUFx12f of the trees as well cost the top 62 ps of setup (top-50).
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
      lappend straps [list $net_name [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_R"} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getBTerms]] == 0} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set row_box ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row_box $box
      break
    }
  }
  if {$row_box eq ""} continue
  set best ""
  foreach vss $straps {
    lassign $vss net_vss x_vss low_vss high_vss
    if {$net_vss ne "VSS" || $low_vss > [$row_box yMax] || $high_vss < [$row_box yMin]} continue
    if {$x_vss < [$row_box xMin] || $x_vss > [$row_box xMax]} continue
    foreach vdd $straps {
      lassign $vdd net_vdd x_vdd low_vdd high_vdd
      if {$net_vdd ne "VDD" || $low_vdd > [$row_box yMax] || $high_vdd < [$row_box yMin]} continue
      if {$x_vdd < [$row_box xMin] || $x_vdd > [$row_box xMax]} continue
      if {abs($x_vdd - $x_vss) > $strap_pitch * $units} continue
      set middle [expr {($x_vss + $x_vdd) / 2 - $width / 2}]
      set distance [expr {abs($middle - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $middle]
      }
    }
  }
  if {$best eq ""} continue
  $inst setLocation [expr {int([lindex $best 1])}] $y
  puts [format "clock: %s moved %.1f um to lie between the straps" [$inst getName] \
    [expr {[lindex $best 0] / double($units)}]]
}
detailed_placement
estimate_parasitics -placement

proc report_tree {corners} {
  foreach corner $corners {
    puts "clock latency at $corner, partitions' own insertion delay included"
    report_clock_latency -corner $corner -include_internal_latency
    report_clock_skew -corner $corner -include_internal_latency
    report_clock_skew -hold -corner $corner -include_internal_latency
  }
}
report_tree {SS FF}

# REPAIR
# Both corners are loaded, so hold is repaired at SS and FF alike. The test ports are
# free in the flow's mode, so the shift paths get their hold cells too.
# Setup repair aims 60 ps past the target, because the long paths between the hub and
# the far partitions moved by up to 100 ps from one layout to the next.
repair_timing -setup -setup_margin 60 -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
set_dont_use $dont_use_cells
detailed_placement
check_placement
check_macros
check_supplies

# CLOCKED TIMING
estimate_parasitics -placement
check_constrained
report_tree {SS FF}
report_corner_slacks {SS FF}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/clock_hold.rpt
report_vt_mix
report_utilization
save_stage clock
