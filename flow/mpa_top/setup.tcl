set design mpa_top
set macros {fakeram_256x64 fakeregfile_64x64}
set sdc constraints/mpa_top.sdc
set build $::env(BUILD_DIR)
set partition_lef $::env(INK_LEF)
set partition_lib $::env(INK_LIB)

source flow/common/asap7.tcl
source flow/common/stage.tcl
set_thread_count 6

# CELL CHOICE
# The reset synchronizers assert at once, so their flops keep the asynchronous clear.
set dont_use_cells [lsearch -all -inline -not $dont_use_cells DFFASRHQN*]

# ROUTING
# M8 and M9 carry only the grid.
set signal_layers M2-M7
set clock_layers M4-M7
set bottom_routing_layer M2
set top_routing_layer M7
set layer_adjustment 0.15
# The top's cells have their pins on M1 and M2, so M5 to M7 need less room kept for pin
# access than the layers below.
set upper_layers M5-M7
set upper_layer_adjustment 0.10

# WIRE ESTIMATES
# Long nets run east and west on M4 and M6 in the channels and north and south on M7 over
# the partitions, so placement estimates take those layers' values and not the platform's
# single signal figure, which lies between M2's and M3's.
proc set_signal_wire_rc {} {
  set_wire_rc -signal -h_resistance 1.608e-2 -h_capacitance 0.1828 \
    -v_resistance 1.253e-2 -v_capacitance 0.1470
}

# The platform's RC script, which the constraints source, sets the single figure again.
proc read_top_constraints {} {
  read_constraints
  set_signal_wire_rc
}

# REPEATERS
# Repair buffers long nets with BUFx12f and larger cells, one every 150 um at most. That
# is about the spacing of least delay a millimetre on M4, and on M6 and M7 it leaves the
# slew far under its limit.
set repeater_length 150
set small_buffers {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_* BUFx8_* BUFx10_*}

# HOLD REPAIR
# The HB delay cells are barred from synthesis and kept for hold alone.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# SCAN
# Chains 0 to 15 run through the partitions. The top's own flops form chains 16
# and 17 on core_clk and chain 18 on fab_clk.
set scan_chains {
  {scan_in[16] scan_out[16] core_clk}
  {scan_in[17] scan_out[17] core_clk}
  {scan_in[18] scan_out[18] fab_clk}
}
set chain_out_buffer BUFx2_ASAP7_75t_R

# M7 STRAPS
# The floorplan keeps egress pins off these tracks, and the grid draws them.
set strap_width 0.64
set strap_pitch 10.0
set strap_offset 2.0

# M8 AND M9 MESH
# One strap of each net every 6 um on both layers, VDD on multiples of 6 um and VSS
# halfway between. Straps 1 um wide or more need 1 um between them, so 1.9 um leaves
# 0.1 um to spare.
set mesh_width 1.9
set mesh_pitch 6.0

# OUTLINE SETTINGS
# The L's values. A derivative outline sets its own in a file named by TOP_SETTINGS.
# The router's write registers for each partition stand next to their sources, so that
# only their quiet runs reach the partitions (true), or where placement puts them.
set write_registers_at_source true
# An egress drop shorter than short_drop um leaves the partition's outputs at the ports too
# early for hold at FF. The partition is then clocked one buffer later (clock), or its
# drops are driven by short_drop_driver (driver).
set short_drop 20.0
set short_drop_fix clock
set short_drop_driver HB2xp67_ASAP7_75t_R
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
  source $::env(TOP_SETTINGS)
}

# Reads the kit at the slow corner, the partition's views, and a saved stage or the netlist.
# The SRAM views are read too, because the constraints derate them by name.
proc load_top {stage} {
  global build partition_lef partition_lib signal_layers clock_layers
  read_kit SS
  read_lef $partition_lef
  read_liberty $partition_lib
  load_top_design $stage
}

# The same at the fast corner alone, for hold repair as sign-off times it.
proc load_top_fast {stage} {
  global partition_lef partition_lib
  read_kit FF
  read_lef $partition_lef
  read_liberty [string map {_SS.lib _FF.lib} $partition_lib]
  load_top_design $stage
}

# The same at the slow and the fast corner, for repair after the clock tree.
# Each corner takes the partition's own view of it.
proc load_top_corners {stage} {
  global partition_lef partition_lib
  read_kit_corners {SS FF}
  read_lef $partition_lef
  foreach corner {SS FF} {
    read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $partition_lib]
  }
  load_top_design $stage
}

proc load_top_design {stage} {
  global build signal_layers clock_layers
  if {$stage eq "synth"} {
    read_verilog $build/synth.v
    link_design mpa_top
  } else {
    load_stage $stage
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
  read_top_constraints

  # The platform gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
