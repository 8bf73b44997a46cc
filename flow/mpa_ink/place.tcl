source flow/mpa_ink/setup.tcl

read_kit SS
load_stage scan
read_constraints

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -random_seed 1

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
# An input that reaches logic, and not only its port register, gets a buffer
# of its own, so that the outside drives one known pin.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name eq "core_clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set reaches_logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|BUF)} [$master getName]]} {
      set reaches_logic 1
    }
  }
  if {$reaches_logic} {
    regsub -all {[][]} $name _ label
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer_$label -net_name port_$label
  }
}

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
