source flow/mpa_top/setup.tcl
load_top synth

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# PARTITIONS
set ink_master [[ord::get_db] findMaster mpa_ink]
set ink_width [um [$ink_master getWidth]]
set ink_height [um [$ink_master getHeight]]
set inks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mpa_ink" && [regexp {^u_ink(\d)$} [$inst getName] -> index]} {
    dict set inks $index $inst
  }
}
if {[dict size $inks] != 8} {
  error "floorplan: expected eight partitions u_ink0 to u_ink7, found [dict keys $inks]"
}

# HUB CELLS
# In the L the hub's logic stood in a partition-sized slot of its own. The strip keeps that
# area, so the hub's cells fill it as they filled the slot.
set hub_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set hub_area [expr {$hub_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# COLUMNS
# Columns step by 8 sites, which is also 9 M5 tracks, so partition pins sit on the top's tracks.
# Column k holds inks k and k + 4. The channels between columns round down to that step.
set column_step 0.432
set margin 5.0
set column_channel 12.0
set columns [list [snap_up $margin $column_step]]
for {set column 1} {$column < 4} {incr column} {
  lappend columns [snap_down [expr {[lindex $columns end] + $ink_width + $column_channel}] $column_step]
}
set die_width [snap_up [expr {[lindex $columns end] + $ink_width + $margin}] $column_step]

# ROWS
# The south margin holds the lower row's egress drivers and pins, the channel between the
# rows the upper row's drivers. The strip under the north edge holds the hub.
set row_height 0.27
set south_margin 10.0
set row_channel 12.0
set strip_channel 10.0
set north_margin 5.0
set y_lower [snap_up $south_margin $row_height]
set y_upper [snap_down [expr {$y_lower + $ink_height + $row_channel}] $row_height]
set y_strip [snap_up [expr {$y_upper + $ink_height + $strip_channel}] $row_height]
set strip_height [snap_up [expr {$ink_width * $ink_height / ($die_width - 2 * $margin)}] $row_height]
set die_height [snap_up [expr {$y_strip + $strip_height + $north_margin}] $row_height]
puts [format "floorplan: hub cells %.1f um2, strip %.2f um, filled to %.1f %%" $hub_area $strip_height \
  [expr {100 * $hub_area / ($strip_height * ($die_width - 2 * $margin))}]]
puts "floorplan: die $die_width x $die_height um, [format %.0f [expr {$die_width * $die_height}]] um2"
puts "floorplan: columns at x $columns, lower row at y $y_lower, upper row at y $y_upper, strip from y $y_strip"

# DIE AND ROWS
# The rows stop two short of the north edge and start two above the south edge, as in the L.
set north_inset [expr {2 * $row_height}]
set south_inset [expr {2 * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $south_inset $die_width [expr {$die_height - $north_inset}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# PARTITION PLACEMENT
# Every partition stands in R0, with its inputs under the strip and its egress to the south.
dict for {index inst} $inks {
  set x [lindex $columns [expr {$index % 4}]]
  set y [expr {$index < 4 ? $y_upper : $y_lower}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation R0 -status FIRM
}

# Two rows and eight sites stay free round each partition, for its edge pins.
set halo_x [expr {8 * $site_width}]
set halo_y [expr {2 * $row_height}]
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
source flow/common/edge_pins.tcl

# Ingress, on the north edge: each ink's in_data slice over its column, the handshake,
# type and region between columns 1 and 2, where the decoder fans out to both halves.
proc slice_bits {index} {
  set bits {}
  for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
    lappend bits "in_data\[$bit\]"
  }
  return $bits
}

# Each column's two chains come in and go out over the column, one pair at each end.
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $columns $column]
  set upper $column
  set lower [expr {$column + 4}]
  set names [concat "scan_in\[[expr {2 * $upper}]\]" "scan_in\[[expr {2 * $upper + 1}]\]" \
    "scan_in\[[expr {2 * $lower}]\]" "scan_in\[[expr {2 * $lower + 1}]\]" \
    [slice_bits $upper] [slice_bits $lower] \
    "scan_out\[[expr {2 * $upper}]\]" "scan_out\[[expr {2 * $upper + 1}]\]" \
    "scan_out\[[expr {2 * $lower}]\]" "scan_out\[[expr {2 * $lower + 1}]\]"]
  foreach name $names position [spread [tracks M5 [expr {$x + 1}] [expr {$x + $ink_width - 1}]] [llength $names]] {
    edge_pin $name M5 north $position $die_height
  }
}

set handshake [concat in_valid in_ready in_cfg [bus_bits in_region*]]
set middle [expr {[lindex $columns 1] + $ink_width}]
foreach name $handshake position [spread [tracks M5 [expr {$middle + 1}] [expr {[lindex $columns 2] - 1}]] [llength $handshake]] {
  edge_pin $name M5 north $position $die_height
}

# The top's own core chains take the north edge's two ends, over the margins.
foreach {name position} [list {scan_in[16]} 1.0 {scan_out[16]} 2.0 \
  {scan_in[17]} [expr {$die_width - 2.0}] {scan_out[17]} [expr {$die_width - 1.0}]] {
  edge_pin $name M5 north [lindex [tracks M5 $position [expr {$position + 0.5}]] 0] $die_height
}

# Mask load, fabric clock, resets, scan enable, test mode and the fabric-clock chain, on
# the west edge level with the strip, where the mask-load FIFO stands.
set west_ports [concat fab_clk fab_rst_n ml_tvalid ml_tready ml_tlast [bus_bits ml_tdest*] [bus_bits ml_tdata*] \
  core_rst_n scan_en test_mode {scan_in[18]} {scan_out[18]}]
foreach name $west_ports position [spread [tracks M4 [expr {$y_strip}] [expr {$die_height - 1}]] [llength $west_ports]] {
  edge_pin $name M4 west $position 0
}

# EGRESS PINS
# Partition egress pins by their place along the partition's south edge.
set egress_bits {}
foreach mterm [$ink_master getMTerms] {
  set name [$mterm getName]
  if {[string match eg_* $name]} {
    set box [$mterm getBBox]
    lappend egress_bits [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
  }
}
set egress_bits [lsort -integer -index 0 $egress_bits]
set egress_x [dict create]
foreach entry $egress_bits {
  dict set egress_x [lindex $entry 1] [um [lindex $entry 0]]
}
set egress_bits [lmap entry $egress_bits {lindex $entry 1}]

# M7 tracks clear of the grid's strap pairs
set strap_margin 0.2
proc free_m7 {lo hi} {
  set free {}
  set half_pitch [expr {$::strap_pitch / 2}]
  foreach x [tracks M7 $lo $hi] {
    set phase [expr {fmod($x - $::strap_offset + $::strap_pitch, $half_pitch)}]
    if {$phase > $::strap_width + $::strap_margin && $phase < $half_pitch - $::strap_width / 2 - $::strap_margin} {
      lappend free $x
    }
  }
  return $free
}

# Picks, for each target in rising order, the first free position at or past it that is
# still unused.
proc nearest_after {positions targets} {
  set picked {}
  set next 0
  foreach target $targets {
    while {$next < [llength $positions] && [lindex $positions $next] < $target} {
      incr next
    }
    if {$next >= [llength $positions]} {
      error "floorplan: too few free tracks on the south edge for the egress"
    }
    lappend picked [lindex $positions $next]
    incr next
  }
  return $picked
}

# Under each column the upper ink's egress comes down on M7 over the lower partition, each
# bit on the first free track at or east of its partition pin. The lower ink's egress drops
# straight on M5 from its partition pin. Each ink's credit input sits west of its outputs.
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $columns $column]
  foreach {index layer} [list $column M7 [expr {$column + 4}] M5] {
    set names [list eg${index}_credit]
    set targets [list [expr {$x + [dict get $egress_x [lindex $egress_bits 0]] - 2.0}]]
    foreach bit $egress_bits {
      lappend names [string map [list eg_ eg${index}_] $bit]
      lappend targets [expr {$x + [dict get $egress_x $bit] - 0.01}]
    }
    if {$layer eq "M7"} {
      set positions [free_m7 [expr {$x + 0.5}] [expr {$x + $ink_width - 0.5}]]
    } else {
      set positions [tracks M5 [expr {$x + 0.5}] [expr {$x + $ink_width - 0.5}]]
    }
    foreach name $names position [nearest_after $positions $targets] {
      edge_pin $name $layer south $position 0
    }
  }
}

# The core clock enters at the middle of the south edge, in the channel between columns 1 and 2.
set clock_x [expr {([lindex $columns 1] + $ink_width + [lindex $columns 2]) / 2}]
edge_pin core_clk M5 south [lindex [tracks M5 $clock_x [expr {$clock_x + 1}]] 0] 0

# CHECKS
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else continue
}]
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}
check_macros
save_stage floorplan
