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
# The partition keeps release 1.3's pins, since the top's floorplan and its channels are
# drawn to them. Each signal pin takes its layer, shape and place from that layout's
# interface extract. Placed from the netlist at 869 ps, 426 of 439 pins moved (ink-31).
set pin_source archive/release-1.3/mpa_ink_interface.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $pin_source]
set text [read $channel]
close $channel
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pin_text]} {
  error "pins: no PINS section in $pin_source"
}
set placed 0
foreach entry [lrange [split [string map {"\n    - " "\x01"} "\n$pin_text"] "\x01"] 1 end] {
  if {![string match "*USE SIGNAL*" $entry]} continue
  if {![regexp {^(\S+) .*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*PLACED \( (-?\d+) (-?\d+) \) N ;} \
        $entry -> name layer x0 y0 x1 y1 x y]} {
    error "pins: cannot read [lindex [split $entry \n] 0]"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of $pin_source is no port of the partition"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]] \
    -pin_size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
  incr placed
}
set ports [llength [lmap bterm [$block getBTerms] {expr {[[$bterm getNet] getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
if {$placed != $ports} {
  error "pins: $placed of $ports signal ports placed from $pin_source"
}
puts "pins: $placed signal pins placed as in $pin_source"

check_supplies
save_stage pdn
