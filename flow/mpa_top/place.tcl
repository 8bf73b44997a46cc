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

# GLOBAL PLACEMENT
# The top's cells fill a small share of the hub and channels, so a low density keeps them
# near their pins instead of spreading them over every channel of the L.
# Its own repair is kept out. On the platform's single wire figure and half spread cells it
# put in about 9,900 buffers, most on paths that ended with 290 ps of setup slack.
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1 -random_seed 1 \
  -keep_resize_below_overflow 0
source flow/mpa_top/spares.tcl

# SCAN CHAINS
source flow/mpa_top/scan_chains.tcl
source flow/common/scan_stitch.tcl

# EGRESS DRIVERS
# A partition's egress output drives at most 23 fF, and ink 0's drop to the notch edge is
# 160 um of M7. Each egress output gets one strong buffer in the channel right under its
# pin, which drives the rest of the way. Buffers and both nets stay as placed here.
set egress_buffer BUFx12f_ASAP7_75t_R
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set egress_buffers {}
foreach pin $egress_pins {
  set net [get_nets -of_objects $pin]
  unset_dont_touch $net
  set iterm [[$block findInst [get_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  lappend egress_buffers [insert_buffer -buffer_cell $egress_buffer -net [get_full_name $net] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units) - 1.5}]] \
    -buffer_name egress_buffer -net_name egress_drop]
}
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
