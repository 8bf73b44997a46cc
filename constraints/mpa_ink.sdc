# Functional mode unless the caller names shift (SIGNOFF_MODE from sign-off, or MODE from the flow).
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "mpa_ink.sdc: unknown mode $mode"
}

# Slow corner when sign-off names the slow role or the flow has read SS alone. A session
# with several corners takes the fast corner's input minimums, the smaller ones.
if {[info exists ::SIGNOFF_ROLE]} {
  set slow [expr {$::SIGNOFF_ROLE eq "slow"}]
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set slow [expr {$::env(SIGNOFF_ROLE) eq "slow"}]
} elseif {[info exists ::kit_corner]} {
  set slow [expr {$::kit_corner eq "SS"}]
} else {
  set slow 0
}

# CORE CLOCK
source [file join [file dirname [info script]] clock_periods.tcl]
if {$mode eq "func"} {
  set period $core_period_func
} else {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set pixel_inputs [get_ports {px_valid px_next px_region[*] px_data[*]}]
set config_valid [get_ports cfg_valid]
set config_inputs [get_ports {cfg_addr[*] cfg_data[*]}]
set mask_valid [get_ports mw_valid]
set mask_inputs [get_ports {mw_addr[*] mw_data[*]}]
set limiter_inputs [get_ports {thin_valid thin_region[*] thin_factor[*]}]
set reset_input [get_ports rst_n]
set limiter_outputs [get_ports {cov_valid cov_value[*] mw_credit}]
set egress_outputs [get_ports {eg_valid eg_data[*]}]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set test_outputs [get_ports {scan_out[*]}]

if {$mode eq "func"} {
  set core_in 450
  set core_out 450
  set egress_out 550
  set test_in 380
  set test_out 380
} else {
  set core_in 3000
  set core_out 3000
  set egress_out 3000
  set test_in 3000
  set test_out 3000
}

# pixels, configuration, mask write, limiter and reset
# Each minimum is the earliest arrival that flat timing reads at the corner over
# all eight partition copies and three layouts of the top (top-29, top-32d and
# top-32), less 15 ps,
# rounded down to 5 ps and held to at most 50 ps at FF and 100 ps at SS, about a
# register's clock-to-output and one buffer there. The top's registers drive
# these pins, so it must deliver at least these arrivals, which keeps most
# delay cells out of the partition. The top's arrivals at SS are about twice
# those at FF, and the mask write registers are clocked late inside the
# partition at SS, so one minimum for both corners left a delay cell on each of
# their inputs. The valid bits arrive earlier than the data they mark and get
# their own figures. Both modes share the figures, since shift moves the same
# data on the same edges.
if {$slow} {
  set input_min [dict create \
    pixel 90 config_valid 70 config 100 mask_valid 75 mask 100 limiter 100 reset 100]
} else {
  set input_min [dict create \
    pixel 35 config_valid 30 config 50 mask_valid 25 mask 50 limiter 50 reset 50]
}
foreach {name group} [list pixel $pixel_inputs config_valid $config_valid config $config_inputs \
                        mask_valid $mask_valid mask $mask_inputs limiter $limiter_inputs reset $reset_input] {
  set_input_delay {*}$outside -max $core_in $group
  set_input_delay {*}$outside -min [dict get $input_min $name] $group
}

# coverage and mask credit
set_output_delay {*}$outside -max $core_out $limiter_outputs
set_output_delay {*}$outside -min 0 $limiter_outputs

# egress
set_output_delay {*}$outside -max $egress_out $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# test
set_input_delay {*}$outside -max $test_in $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_out $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
