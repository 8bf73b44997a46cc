# Functional mode unless the caller names shift (SIGNOFF_MODE from sign-off, or MODE from the flow).
# The layout flow names flow: functional timing with the test ports left free, and scan
# enable and test mode at the shift budget, so that repair also sees the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "mpa_top.sdc: unknown mode $mode"
}

# CLOCKS
source [file join [file dirname [info script]] clock_periods.tcl]
if {$mode ne "shift"} {
  set core_period $core_period_func
  set fabric_period $fabric_period_func
} else {
  set core_period 10000
  set fabric_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# TEST MODE
# Scan enable and test mode are low in functional mode and high while scan shifts.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}] ;# scan and test logic idle
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}] ;# chains shifting, clock gates open
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

set ingress_inputs [get_ports {in_valid in_cfg in_region[*] in_data[*]}]
set ingress_outputs [get_ports in_ready]
set egress_inputs [get_ports {eg*_credit}]
set egress_outputs [get_ports {eg*_valid eg*_data[*]}]
set mask_inputs [get_ports {ml_tvalid ml_tlast ml_tdest[*] ml_tdata[*]}]
set mask_outputs [get_ports ml_tready]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set fabric_test_inputs [get_ports {scan_in[18]}]
set fabric_test_outputs [get_ports {scan_out[18]}]
set reset_inputs [get_ports {core_rst_n fab_rst_n}]

if {$mode ne "shift"} {
  set ingress_budget 380
  set egress_budget 330
  set mask_budget 625
  set test_budget 380
} else {
  set ingress_budget 3000
  set egress_budget 3000
  set mask_budget 3000
  set test_budget 3000
}

# ingress, on the core clock
# The layout flow repairs the ingress inputs' hold 5 ps early. Flat timing counts their
# budget from a register in a partition, whose early clock arrival at FF lies a few ps
# after the top's own reference, and read these paths up to 5 ps worse than the top alone.
if {$mode eq "flow"} {
  set ingress_min -5
} else {
  set ingress_min 0
}
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min $ingress_min $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# egress credit links, on the core clock
# The egress drivers are kept from repair, so no repair can mend an egress hold miss.
# On global routes the layout flow read egress hold at SS up to 36 ps worse than the
# routed layout did (eg6_data -14.5 ps against +21.9 ps, top-38a), and setup repair was
# taken back for the hold it seemed to cost. The flow's own mode therefore lets the
# serializer's side hold 30 ps of the egress hold; sign-off and flat timing judge it at 0.
if {$mode eq "flow"} {
  set egress_min 30
} else {
  set egress_min 0
}
set_input_delay {*}$core_outside -max $egress_budget $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min $egress_min $egress_outputs

# mask load, on the fabric clock
set_input_delay {*}$fabric_outside -max $mask_budget $mask_inputs
set_input_delay {*}$fabric_outside -min 0 $mask_inputs
set_output_delay {*}$fabric_outside -max $mask_budget $mask_outputs
set_output_delay {*}$fabric_outside -min 0 $mask_outputs

# test, chains 0 to 17 on the core clock and chain 18 on the fabric clock
set_input_delay {*}$core_outside -max $test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$fabric_outside -max $test_budget $fabric_test_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_test_inputs
set_output_delay {*}$fabric_outside -max $test_budget $fabric_test_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_test_outputs

# In the flow's own mode scan enable and test mode get the shift budget, the only mode in
# which sign-off times them (held by case analysis in func, 3.0 ns of a 10 ns period in
# shift), so that repair spends no cells on paths that never run at the core period.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 3000 [get_ports {scan_en test_mode}]
  set_max_delay 10000 -from [get_ports {scan_en test_mode}] ;# static in func, timed at the 10 ns shift period
}

# In the flow's own mode the test ports are free, so scan enable and test mode also reach
# the fabric side's flops and clock gates from a core-clock input. Both are static in
# each signed-off mode, so that crossing is not timed.
if {$mode eq "flow"} {
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks fab_clk] ;# static in func and shift
}

# RESETS
# Both resets are asynchronous to both clocks. Each is asserted at once and released through a
# two-flop synchronizer, core_rst_n in each domain and fab_rst_n in the fabric domain, so their
# paths get a bound of one core period and no hold check.
set_max_delay $core_period_func -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs ;# released through synchronizers

# MASK-LOAD FIFO CROSSING
# Each Gray pointer changes one bit at a time into a two-flop synchronizer, so its path gets
# a bound of one core period in place of the setup check, and no hold check.
set_max_delay $core_period_func -ignore_clock_latency -from [get_cells {u_ml_fifo.write_gray*}] -to [get_cells {u_ml_fifo.u_write_sync.first*}]
set_false_path -hold -from [get_cells {u_ml_fifo.write_gray*}] -to [get_cells {u_ml_fifo.u_write_sync.first*}] ;# Gray pointer into a synchronizer
set_max_delay $core_period_func -ignore_clock_latency -from [get_cells {u_ml_fifo.read_gray*}] -to [get_cells {u_ml_fifo.u_read_sync.first*}] ;# read pointer back to the fabric side
set_false_path -hold -from [get_cells {u_ml_fifo.read_gray*}] -to [get_cells {u_ml_fifo.u_read_sync.first*}] ;# Gray pointer into a synchronizer

# The core side reads an entry only after its write pointer has passed the synchronizer, two
# core edges or more after the row was written, so the entry's path to the core clock gets
# the same bound and no hold check.
set_max_delay $core_period_func -ignore_clock_latency -from [get_cells {u_ml_fifo.g_entry*.row*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_ml_fifo.g_entry*.row*}] -to [get_clocks core_clk] ;# entry held while its pointer is synchronized
