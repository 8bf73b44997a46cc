source flow/common/asap7.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [asap7_cell_libs SS] {
  read_liberty $lib
}

# CHAINS
# One chain of nine equal buffers for each cell, in rows 6 um apart, each driven from a
# port of its own with a 30 ps edge.
set stages 9
set cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set tags [lmap cell $cells { lindex [split $cell _] 0 }]
set netlist "module chain([join [lmap tag $tags { set tag in_$tag }] {, }]);\n"
foreach cell $cells tag $tags {
  append netlist "  input in_$tag;\n  wire ${tag}_n0 = in_$tag;\n"
  for {set i 0} {$i < $stages} {incr i} {
    set next [expr {$i + 1}]
    append netlist "  wire ${tag}_n$next;\n  $cell ${tag}_b$i (.A(${tag}_n$i), .Y(${tag}_n$next));\n"
  }
}
append netlist "endmodule\n"
set work [file join [pwd] $::env(WORK_DIR)]
file mkdir $work
set file [open $work/chain.v w]
puts $file $netlist
close $file
read_verilog $work/chain.v
link_design chain
initialize_floorplan -die_area {0 0 2800 40} -core_area {1 1 2799 39} -site $site

create_clock -name clk -period 1000
foreach tag $tags {
  set_input_delay 0 -clock clk [get_ports in_$tag]
  set_input_transition 30 [get_ports in_$tag]
}
source $platform_dir/setRC.tcl

# SWEEP
# Stage delay is the mean of rise and fall over stages 3 to 6, where the edge has settled,
# and the slew is that at the input of stage 6.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts [format "chain: %-8s %-20s %8s %8s %8s %8s" layer cell um stage slew ps/mm]
foreach layer {platform M2 M3 M4 M5 M6 M7} {
  if {$layer eq "platform"} {
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  } else {
    set_wire_rc -signal -layer $layer
  }
  foreach spacing {30 60 100 150 200 250 300} {
    foreach tag $tags {
      set y [expr {2.0 + 6.0 * [lsearch $tags $tag]}]
      for {set i 0} {$i < $stages} {incr i} {
        set inst [$block findInst ${tag}_b$i]
        $inst setLocation [expr {round((5.0 + $i * $spacing) * $units)}] [expr {round($y * $units)}]
        $inst setPlacementStatus PLACED
      }
    }
    estimate_parasitics -placement
    foreach cell $cells tag $tags {
      set first [get_pins ${tag}_b3/A]
      set last [get_pins ${tag}_b7/A]
      set rise [expr {[get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]}]
      set fall [expr {[get_property $last arrival_max_fall] - [get_property $first arrival_max_fall]}]
      set stage [expr {($rise + $fall) / 8.0}]
      set slew [get_property [get_pins ${tag}_b6/A] slew_max_rise]
      puts [format "chain: %-8s %-20s %8d %8.1f %8.1f %8.1f" $layer $cell $spacing $stage $slew \
        [expr {$stage * 1000.0 / $spacing}]]
    }
  }
}
