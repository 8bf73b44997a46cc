# Synthesis of the top at the slow corner, the partition kept as a black box.
# Arguments: file list, SDC, output folder, partition Liberty.
lassign $argv file_list sdc out partition_lib

source flow/common/asap7.tcl
set_thread_count 4

# LIBRARIES
# The cell libraries come first, since the first one read sets the units (ps, fF).
foreach lib [asap7_cell_libs SS] {
  read_liberty $lib
}
foreach lib [asap7_macro_files {fakeram_256x64 fakeregfile_64x64} lib] {
  read_liberty $lib
}
read_liberty $partition_lib
read_lef $tech_lef
read_lef {*}$cell_lefs
set_dont_use $dont_use_cells

# The reset synchronizers assert at once, so their flops keep the clear pin.
unset_dont_use DFFASRHQNx1_ASAP7_75t_*

# REGISTERS
# Every register of the source stays under its own name and polarity, so that the
# RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set files {}
foreach line [split [string trim [read [open $file_list]]] \n] {
  if {$line ne ""} { lappend files $line }
}
read_rtl -top mpa_top -blackbox mpa_ink {*}$files
read_sdc -read_dir /opt/signoff -read_dir designs $sdc

# The limiter's factor path was the latest by the synthesis estimate, met with 3 ps,
# and ended 29 ps short at SS after routing at 869 ps (top-36a). Synthesis builds that
# stage for 90 ps less than the core period.
source constraints/clock_periods.tcl
set_max_delay [expr {$core_period_func - 90}] -from [get_cells {u_limiter.sum_total*}] -to [get_cells {u_limiter.factor_value*}]

# BUILD
file mkdir $out/stages
synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist $out/synth.v
