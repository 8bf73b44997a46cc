source flow/mpa_top/setup.tcl
load_top scan
set reports $build/reports
file mkdir $reports

# EGRESS
# The egress of inks 0 to 2 drops straight down on M7 over the rows below, where no repeater
# can stand. Buffered by repair, these nets were pulled into the channel between the columns,
# so repair leaves them alone and each gets one driver under its pin below. The egress of
# inks 3 to 7 runs at most about 210 um in the channels to the notch, which one BUFx12f
# drives well within the slew limit, so it is built the same way.
set egress_pins [get_pins {u_ink*/eg_*}]
set_dont_touch [get_nets -of_objects $egress_pins]

# INGRESS REGISTERS
# The in_data ports switch about every other cycle, eight times as often as the t1_data
# registers' outputs, which load only with a valid beat. Each t1_data register is held
# right under its port through global placement, in a band of six rows, so that the long
# run to the pixel and configuration registers is the quiet one. Legalization moves them
# a little later.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core_top [[$block getCoreArea] yMax]
set ingress_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^in_data\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set register [$block findInst "u_ingress.t1_data\[$bit\]\$_DFF_P_"]
  if {$register eq "NULL"} {
    error "ingress: no t1_data register for [$bterm getName]"
  }
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$register getMaster] getWidth]
  set row [expr {$bit % 6}]
  $register setLocation [expr {$x - $width / 2}] [expr {$core_top - ($row + 2) * $row_height}]
  $register setPlacementStatus FIRM
  lappend ingress_registers $register
}
if {[llength $ingress_registers] != 256} {
  error "ingress: [llength $ingress_registers] t1_data registers found under in_data, not 256"
}
puts "ingress: [llength $ingress_registers] t1_data registers held under their ports"

# CHANNELS BETWEEN ROWS
# The channel between two partitions of one column carries egress and the long hub
# nets, and is no place for the hub's own logic. Pulled by the partitions' mask-write
# pins, the router's half_address registers went into the channel under ink 3, took
# the 80 mw_addr registers with them, and global routing overflowed there (350 cells,
# top-36c). Each such channel, and the one under the lowest row, gets a soft blockage
# for global placement alone, so that repeaters and drivers can still stand in it.
set channel_blockages {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mpa_ink"} {
    lappend partitions [$inst getBBox]
  }
}
set core_bottom [[$block getCoreArea] yMin]
foreach box $partitions {
  set below $core_bottom
  foreach other $partitions {
    if {[$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
    if {[$other yMax] <= [$box yMin] && [$other yMax] > $below} {
      set below [$other yMax]
    }
  }
  if {$below < [$box yMin]} {
    set blockage [odb::dbBlockage_create $block [$box xMin] $below [$box xMax] [$box yMin]]
    $blockage setSoft
    lappend channel_blockages $blockage
  }
}
puts "channels: [llength $channel_blockages] soft blockages under partitions for global placement"

# GLOBAL PLACEMENT
# The top's cells fill a small share of the hub and channels, so a low density keeps them
# near their pins instead of spreading them over every channel of the L.
# Its own repair is kept out. On the platform's single wire figure and half spread cells it
# put in about 9,900 buffers, most on paths that ended with 290 ps of setup slack.
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1 -random_seed 1 \
  -keep_resize_below_overflow 0
foreach register $ingress_registers {
  $register setPlacementStatus PLACED
}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# MASK-WRITE REGISTERS
# Each partition has its own write registers, which take the head entry only for a half
# sent to that partition, about one send in eight. Global placement pulls them to their
# partitions, which leaves the busy head wire long. Each is moved next to the register it
# is loaded from (head_data for the data, half_address for the address), so that only its
# quiet run reaches the partition. Its clock gate follows.
if {$write_registers_at_source} {
  set write_registers [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_ml_router\.mw_data\\?\[(\d+)\\?\]} $name -> index]} {
      set source "u_ml_router.head_data\\\[[expr {$index % 64}]\\\]\$_DFF_P_"
      set ink [expr {$index / 64}]
    } elseif {[regexp {^u_ml_router\.mw_addr\\?\[(\d+)\\?\]} $name -> index]} {
      set source "u_ml_router.half_address\\\[[expr {$index % 10}]\\\]\$_DFFE_PP_"
      set ink [expr {$index / 10}]
    } else {
      continue
    }
    set anchor [$block findInst $source]
    if {$anchor eq "NULL"} {
      error "mask write: no $source for $name"
    }
    lassign [$anchor getLocation] x y
    $inst setLocation $x [expr {$y + ($ink - 4) * $row_height}]
    dict lappend write_registers $ink $inst
  }
  foreach ink [dict keys $write_registers] {
    set sum_x 0
    set sum_y 0
    set registers [dict get $write_registers $ink]
    foreach inst $registers {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set gate [$block findInst "u_ml_router.g_write\\\[$ink\\\].u_write_gate.u_cell"]
    if {$gate eq "NULL"} {
      error "mask write: no clock gate for partition $ink"
    }
    $gate setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  }
  if {[dict size $write_registers] != 8} {
    error "mask write: write registers found for [dict size $write_registers] partitions, not 8"
  }
  puts "mask write: [llength [concat {*}[dict values $write_registers]]] registers moved to their sources"
}

# SPARE CELLS
source flow/mpa_top/spares.tcl

# SCAN CHAINS
source flow/mpa_top/scan_chains.tcl
source flow/common/scan_stitch.tcl

# EGRESS DRIVERS
# A partition's egress output drives at most 23 fF, and ink 0's drop to the notch edge is
# 160 um of M7. Each egress output gets one buffer in the channel right under its pin,
# which drives the rest of the way. It is the least-energy cell that keeps the run to its
# port within 150 ps of slew at SS, for a run taken 10 % longer than its Manhattan length
# to allow for detours. Drops run on M7, channel runs mostly on M4. Buffers and both nets
# stay as placed here.
proc egress_driver {length drop} {
  if {$drop} {
    set sizes {30 BUFx3 150 BUFx5 180 BUFx6f 210 BUFx16f}
  } else {
    set sizes {40 BUFx3 120 BUFx5 140 BUFx6f 150 BUFx8 160 BUFx10}
  }
  foreach {limit size} $sizes {
    if {$length <= $limit} {
      return ${size}_ASAP7_75t_R
    }
  }
  return BUFx12f_ASAP7_75t_R
}

set egress_buffers {}
set egress_sizes [dict create]
foreach pin $egress_pins {
  set net [get_nets -of_objects $pin]
  unset_dont_touch $net
  set iterm [[$block findInst [get_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  set ports [[$iterm getNet] getBTerms]
  if {[llength $ports] != 1} {
    error "egress: [get_full_name $pin] reaches [llength $ports] ports"
  }
  lassign [[lindex $ports 0] getFirstPinLocation] found port_x port_y
  set run_x [expr {abs($port_x - $x) / double($units)}]
  set run_y [expr {abs($port_y - $y) / double($units)}]
  set cell [egress_driver [expr {1.1 * ($run_x + $run_y)}] [expr {$run_y > $run_x}]]
  if {$short_drop_fix eq "driver" && $run_y > $run_x && $run_y < $short_drop} {
    set cell $short_drop_driver
  }
  dict incr egress_sizes $cell
  lappend egress_buffers [insert_buffer -buffer_cell $cell -net [get_full_name $net] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units) - 1.5}]] \
    -buffer_name egress_buffer -net_name egress_drop]
}
puts "egress: drivers by size $egress_sizes"
detailed_placement
set_dont_touch $egress_buffers
set_dont_touch [get_nets -of_objects $egress_pins]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $egress_buffers -filter "direction == output"]]
puts "egress: [llength $egress_buffers] drop buffers"

# PORT BUFFERS
# Every input but the clocks drives one buffer of its own, so that the outside drives one
# known pin. They are kept from repair, which otherwise takes some out again.
set port_buffer BUFx2_ASAP7_75t_R
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {core_clk fab_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} continue
  regsub -all {[][]} $name _ label
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name port_buffer_$label -net_name port_$label]
}
set_dont_touch $port_buffers
puts "ports: [llength $port_buffers] input buffers"

source flow/mpa_top/fanout.tcl

# REPAIR AND LEGALIZATION
# The long nets to the far partitions get their repeaters here, BUFx12f and larger only.
estimate_parasitics -placement
set_dont_use $small_buffers
repair_design -max_wire_length $repeater_length
unset_dont_use $small_buffers
set_dont_use $dont_use_cells
detailed_placement
optimize_mirroring

# Setup is mended by sizing alone here. Buffering it on placement estimates put in about
# 1,300 buffers for a worst miss of 9 ps after sizing, and the clock stage buffers what
# is still short with the tree in place.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffering
detailed_placement
check_placement
check_macros
check_supplies

# PLACED TIMING
estimate_parasitics -placement
check_constrained
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew input_pins} -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -to [get_ports {eg*}] -group_path_count 5 -digits 1 > $reports/place_egress.rpt
foreach index {0 2 3 7} {
  report_checks -path_delay max -to [get_pins u_ink$index/*] -digits 1 > $reports/place_to_ink$index.rpt
  report_checks -path_delay max -from [get_pins u_ink$index/*] -digits 1 > $reports/place_from_ink$index.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_vt_mix
report_utilization
save_stage place

# GLOBAL ROUTE
# A check of the channels and notch edges, mainly for the southwest arm's egress.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
write_guides $build/groute.guide
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/groute_setup.rpt
save_stage groute
