source flow/mpa_ink/setup.tcl

read_kit SS
load_stage scan
read_constraints

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -random_seed 1

# SPARE CELLS
# Nine clusters of 14 cells, about 1% of the logic, staggered over the logic
# band south of the mask macros and west of the register files, so that none
# sits under or between SRAMs. They go in before the stitch, which puts each
# cluster's flop on a core_clk chain.
source flow/common/spares.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band_top {}
set band_east {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend band_top [expr {double([$box yMin]) / $units}] }
    fakeregfile_64x64 { lappend band_east [expr {double([$box xMin]) / $units}] }
  }
}
set band_top [expr {[tcl::mathfunc::min {*}$band_top] - 3.0}]
set band_east [expr {[tcl::mathfunc::min {*}$band_east] - 3.0}]
set spare_clusters {}
for {set row 0} {$row < 3} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {$band_east * ($column + 0.25 + 0.5 * ($row % 2)) / 3.0}]
    set y [expr {$band_top * (2 * $row + 1) / 6.0}]
    lappend spare_clusters [list c[expr {3 * $row + $column}] $x $y]
  }
}
set spare_mix {
  {inv INVx2_ASAP7_75t_R 2}
  {nand2 NAND2x1_ASAP7_75t_R 2}
  {nor2 NOR2x1_ASAP7_75t_R 2}
  {and2 AND2x2_ASAP7_75t_R 1}
  {or2 OR2x2_ASAP7_75t_R 1}
  {aoi22 AOI22x1_ASAP7_75t_R 1}
  {oai22 OAI22x1_ASAP7_75t_R 1}
  {xor2 XOR2x1_ASAP7_75t_R 1}
  {maj MAJx2_ASAP7_75t_R 1}
  {buf BUFx4_ASAP7_75t_R 1}
  {flop SDFHx1_ASAP7_75t_R 1}
}
place_spares $spare_clusters $spare_mix TIELOx1_ASAP7_75t_R core_clk scan_en

# SCAN CHAINS
# The flops are split by x into one chain per port pair, and each chain snakes
# down and up columns of chain_column um from the north edge, where its ports
# are.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set column [expr {round($chain_column * $units)}]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[0-9]_} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set share [expr {([llength $flops] + [llength $scan_ports] - 1) / [llength $scan_ports]}]

set chain_order {}
set index 0
foreach ports $scan_ports {
  set members [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
  incr index
  set left [lindex $members 0 1]
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set band [expr {($x - $left) / $column}]
    lappend keyed [list $inst $band [expr {$band % 2 ? $y : -$y}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  lappend chain_order [list {*}$ports [lmap entry $ordered { lindex $entry 0 }]]
}
source flow/common/scan_stitch.tcl

# PORT BUFFERS
buffer_logic_ports $port_buffer

# REPAIR AND LEGALIZATION
# scan_en is held by case analysis in the functional mode, so its tree is asked for.
estimate_parasitics -placement
repair_design -case_ports
merge_macro_ties
detailed_placement
check_placement
check_macros
check_supplies

# PLACED TIMING
estimate_parasitics -placement
check_constrained
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew input_pins} -digits 1
report_vt_mix
report_utilization
save_stage place
write_verilog -remove_cells [list $tap_cell] $build/place.v
