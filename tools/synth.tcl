# ARGUMENTS
lassign $argv top file_list sdc out macros

source flow/common/asap7.tcl
set_thread_count 6

# LIBRARIES
# The cell libraries come first, since the first one read sets the units (ps, fF).
foreach lib [asap7_cell_libs SS] {
  read_liberty $lib
}
foreach lib [asap7_macro_files $macros lib] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}[asap7_macro_files $macros lef]
set_dont_use $dont_use_cells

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
read_rtl -top $top {*}$files
# The constraints source the sign-off helper and read the periods from the design
# description, which the confined SDC reader reaches only through -read_dir.
read_sdc -read_dir /opt/signoff -read_dir designs $sdc

# BUILD
file mkdir $out/stages
synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist $out/synth.v

# SLVT SHARE
# Held to the limit of every level, over the kit's cells (macros aside).
set total 0
set slvt 0
foreach cell [get_cells *] {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} continue
  incr total
  if {$flavor eq "SL"} { incr slvt }
}
puts [format "Vt mix: SLVT %d of %d cells, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
if {100.0 * $slvt / $total > 32.0} {
  error "SLVT cells are over 32% of the cells"
}
