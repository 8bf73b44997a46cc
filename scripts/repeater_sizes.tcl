source flow/common/asap7.tcl
set_thread_count 1
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [asap7_cell_libs SS] {
  read_liberty $lib
}

set work [file join [pwd] $::env(WORK_DIR)]
file mkdir $work
set candidates {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

# A partition input is stood in for by an INVx6 input, 3.2 fF at SS, about the 90th
# percentile of the partition's input pins. Its output is left open.
set pin_cell INVx6_ASAP7_75t_R
set pin_counts {0 1 2 4 8}
set stages 7

# Egress runs of each ink: wire-weighted resistance and capacitance of its routed drops,
# written from the final top by repeater_sizes.py.
set egress_rc {}
set file [open $::env(EGRESS_RUNS)]
foreach line [split [read $file] \n] {
  if {[regexp {^ink(\d+)\t([0-9.]+)\t([0-9.]+)} $line -> ink r c]} {
    lappend egress_rc $ink $r $c
  }
}
close $file

# NETLIST
# Stage chains: a port with a 30 ps edge drives seven equal buffers in a row, each driving
# the next over one stage of wire with pin_count partition inputs at the far end. Egress:
# one buffer per cell from a port of its own, to a 5 fF load at the end of the run, the
# notch load that the constraints set on every output.
set netlist "module sizes(\n"
set ports {}
foreach cell $candidates {
  foreach count $pin_counts {
    lappend ports "  input in_${cell}_p$count"
  }
  lappend ports "  input eg_in_$cell" "  output eg_out_$cell"
}
append netlist [join $ports ",\n"] ");\n"
foreach cell $candidates {
  foreach count $pin_counts {
    set tag ${cell}_p$count
    append netlist "  wire ${tag}_n0 = in_$tag;\n"
    for {set i 0} {$i < $stages} {incr i} {
      set next [expr {$i + 1}]
      append netlist "  wire ${tag}_n$next;\n"
      append netlist "  ${cell}_ASAP7_75t_R ${tag}_b$i (.A(${tag}_n$i), .Y(${tag}_n$next));\n"
      for {set j 0} {$j < $count} {incr j} {
        append netlist "  $pin_cell ${tag}_l${i}_$j (.A(${tag}_n$next), .Y());\n"
      }
    }
  }
  append netlist "  ${cell}_ASAP7_75t_R eg_$cell (.A(eg_in_$cell), .Y(eg_out_$cell));\n"
}
append netlist "endmodule\n"
set file [open $work/sizes.v w]
puts $file $netlist
close $file
read_verilog $work/sizes.v
link_design sizes

set rows [expr {[llength $candidates] * ([llength $pin_counts] + 1)}]
set height [expr {6.0 * $rows + 10.0}]
initialize_floorplan -die_area [list 0 0 1600 $height] -core_area [list 1 1 1599 [expr {$height - 1}]] -site $site

create_clock -name clk -period 1000
set_input_delay 0 -clock clk [all_inputs]
set_input_transition 30 [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc place {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
}

# An output port placed as a small M4 pin at the end of the run
proc place_port {name x y} {
  set bterm [$::block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    set bpin [odb::dbBPin_create $bterm]
  }
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  set layer [[$::block getTech] findLayer M4]
  set half [expr {round(0.05 * $::units)}]
  set cx [expr {round($x * $::units)}]
  set cy [expr {round($y * $::units)}]
  odb::dbBox_create $bpin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  $bpin setPlacementStatus PLACED
}

proc both {pin property} {
  list [get_property $pin ${property}_max_rise] [get_property $pin ${property}_max_fall]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach value [both $pin slew] {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Mean of rise and fall from pin a to pin b
proc mean_delay {a b} {
  lassign [both $a arrival] a_rise a_fall
  lassign [both $b arrival] b_rise b_fall
  expr {(($b_rise - $a_rise) + ($b_fall - $a_fall)) / 2.0}
}

# STAGE SWEEP
# Stage delay is the mean over stages 3 to 5, where the edge has settled, and the slew is
# the worst at the inputs that stage 4 drives. The partition pins stand along the last
# 8 um of the stage, beside the next buffer.
set output [open $work/sizes.tsv w]
puts $output "class\tlayer\tum\tpins\tcell\tdelay\tslew"
set sweeps {
  repair M4 {25 50 75 100 125 150}
  repair M7 {25 50 75 100 125 150}
  trunk M7 {25 50 75 100 150 170 210}
  trunk M4 {25 50 75 100 150 170 210}
}
foreach {class layer lengths} $sweeps {
  set_wire_rc -signal -layer $layer
  set counts [expr {$class eq "repair" ? {0} : {1 2 4 8}}]
  foreach length $lengths {
    set row 0
    foreach cell $candidates {
      foreach count $pin_counts {
        set tag ${cell}_p$count
        set y [expr {3.0 + 6.0 * $row}]
        incr row
        for {set i 0} {$i < $stages} {incr i} {
          set x [expr {5.0 + $i * $length}]
          place ${tag}_b$i $x $y
          for {set j 0} {$j < $count} {incr j} {
            place ${tag}_l${i}_$j [expr {$x + $length - 8.0 + $j}] [expr {$y + 1.0}]
          }
        }
      }
      incr row
    }
    estimate_parasitics -placement
    foreach cell $candidates {
      foreach count $counts {
        set tag ${cell}_p$count
        set delay [expr {[mean_delay [get_pins ${tag}_b2/A] [get_pins ${tag}_b5/A]] / 3.0}]
        set sinks [get_pins -of_objects [get_nets ${tag}_n5] -filter "direction == input"]
        set slew [worst_slew $sinks]
        puts $output [format "%s\t%s\t%d\t%d\t%s\t%.1f\t%.1f" $class $layer $length $count $cell $delay $slew]
      }
    }
  }
}

# EGRESS SWEEP
# Each ink's drops take that ink's own mix of layers. Delay runs from the driver's input to
# the port, which includes the wire.
set egress_lengths {}
for {set length 10} {$length <= 250} {incr length 10} {
  lappend egress_lengths $length
}
foreach {ink r c} $egress_rc {
  set_wire_rc -signal -resistance $r -capacitance $c
  foreach length $egress_lengths {
    set row [llength $pin_counts]
    foreach cell $candidates {
      set y [expr {3.0 + 6.0 * $row}]
      place eg_$cell 5.0 $y
      place_port eg_out_$cell [expr {5.0 + $length}] $y
      incr row [expr {[llength $pin_counts] + 1}]
    }
    estimate_parasitics -placement
    foreach cell $candidates {
      set port [get_ports eg_out_$cell]
      set delay [mean_delay [get_pins eg_$cell/A] $port]
      set slew [worst_slew $port]
      puts $output [format "%s\t%s\t%d\t%d\t%s\t%.1f\t%.1f" egress ink$ink $length 0 $cell $delay $slew]
    }
  }
}
close $output
puts "sizes: [file normalize $work/sizes.tsv]"
