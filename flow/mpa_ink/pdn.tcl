source flow/mpa_ink/setup.tcl

read_kit SS
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 over every row, M5 straps upright every 3.6 um and M6 straps
# across every 5.4 um. The partition's supply pins are its M6 straps, which the
# top's M7 straps cross. The row pieces between the macros are 10 um long and a
# rail is fed only where an M5 strap crosses it. With M5 every 5.4 um, the west
# end of the high column hung 4.3 um from the nearest strap, and two clock buffers
# there dropped VSS 0.70% against 0.6%. At 3.6 um from an offset of 1.836 um, no
# rail end in the columns is over 2.4 um from a strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 1.836
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The SRAMs' supply pins are M4 bars across each macro. The core's M5 straps run
# over them and drop a via onto every bar that they cross.
define_pdn_grid -name mask_rams -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid mask_rams -layers {M4 M5}

# A register file is 8.4 um wide, so the core's straps cross it only twice,
# and at 1.5 mW its supply dropped 1.1%. It gets M5 straps of its own, a pair
# every 1.08 um, which join its M4 bars to the core's M6 straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# PINS
# The pins are placed once the grid stands, between the M5 straps, which reach
# both edges. The macros reach the north edge, so north pins sit over the two
# logic columns and the balancer's strip. Mask writes enter over the low
# column, whose queue pairs the halves, pixels and configuration over the high
# column, and the limiter loop over the balancer. The egress register lines the
# south edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $units}]
proc macro_spans {block master} {
  set units [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend spans [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
  }
  lsort -real -index 0 $spans
}
set masks [macro_spans $block fakeram_256x64]
set files [macro_spans $block fakeregfile_64x64]
set low_column [list [expr {[lindex $masks 0 1] + 0.5}] [expr {[lindex $masks 1 0] - 0.5}]]
set high_column [list [expr {[lindex $masks 2 1] + 0.5}] [expr {[lindex $masks 3 0] - 0.5}]]
set east_strip [list [expr {[lindex $masks 3 1] + 0.5}] [expr {[lindex $files 0 0] - 0.5}]]
proc edge_region {edge span} { format "%s:%.2f-%.2f" $edge {*}$span }

set strap_keepout 0.1
set excluded {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      set x0 [expr {double([$wire xMin]) / $units - $strap_keepout}]
      set x1 [expr {double([$wire xMax]) / $units + $strap_keepout}]
      foreach edge {top bottom} {
        lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $x0 $x1]
      }
    }
  }
}

set_io_pin_constraint -region [edge_region top $low_column] \
  -pin_names [get_ports {mw_valid mw_addr[*] mw_data[*] mw_credit}]
set_io_pin_constraint -region [edge_region top $high_column] \
  -pin_names [get_ports {px_valid px_next px_region[*] px_data[*] cfg_valid cfg_addr[*] cfg_data[*]
                         core_clk rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region [edge_region top $east_strip] \
  -pin_names [get_ports {cov_valid cov_value[*] thin_valid thin_region[*] thin_factor[*]}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {eg_valid eg_data[*]}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 {*}$excluded

check_supplies
save_stage pdn
