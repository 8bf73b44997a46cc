source flow/mpa_ink/setup.tcl

read_kit SS
read_verilog $build/synth.v
link_design $design
read_constraints

# OUTLINE
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space 0
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $units}]
set height [expr {double([$core dy]) / $units}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}

# MASK MACROS
# Four macros along the north edge in two facing pairs. The low halves of both
# banks face one logic column and the high halves another, so that each column
# forms its bank mux and its 64 rank bits next to the pins (all on the west edge
# in R0, on the east edge in MY). The backs of the two pairs abut.
lassign [master_size fakeram_256x64] ram_width ram_height
set column_width 14.04

set pair_left [dict create low 0.0 high [expr {2 * $ram_width + $column_width}]]
foreach inst [get_cells -filter "ref_name == fakeram_256x64"] {
  set name [get_full_name $inst]
  if {![regexp $mask_ram_pattern $name -> bank half]} {
    error "mask macro $name has no bank and half in its name"
  }
  set x [dict get $pair_left $half]
  if {$bank == 0} {
    set orient MY
  } else {
    set x [expr {$x + $ram_width + $column_width}]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x [expr {$height - $ram_height}]] \
    -orientation $orient
}

# COVERAGE MACROS
# Both register files stand at the east edge, pins facing west to the balancer.
lassign [master_size fakeregfile_64x64] file_width file_height
set file_gap 2.16
set y [expr {$height - $file_height}]
foreach name [lsort [lmap inst [get_cells -filter "ref_name == fakeregfile_64x64"] { get_full_name $inst }]] {
  place_macro -macro_name $name -location [list [expr {$width - $file_width}] $y] \
    -orientation R0
  set y [expr {$y - $file_height - $file_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# TAPS
# Taps every 25 um; a 2 um halo keeps rows off the macros' edges and pins.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

report_utilization
save_stage floorplan
