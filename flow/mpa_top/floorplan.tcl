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

# COLUMNS
# Columns step by 8 sites, which is also 9 M5 tracks, so partition pins sit on the top's tracks.
set column_step 0.432
# The channel between the columns carries ink 3's egress down to the notch corner, beside the
# feeds of the northeast arm, so it takes the widest allowed channel.
set margin 5.0
set column_channel 12.0
set west_x [snap_up $margin $column_step]
set east_x [snap_down [expr {$west_x + $ink_width + $column_channel}] $column_step]
set die_width [snap_up [expr {$east_x + $ink_width + $margin}] $column_step]

# ROWS
# Channels between partitions round down to the row and column grid, so that none is
# wider than the 12 um that the specification allows.
# The southwest arm carries one ink's egress under each row, so its channels are wider.
# So does the channel under ink 3, whose egress runs east there beside ink 4's feeds.
set row_height 0.27
set channel 10.0
set arm_channel 12.0
set y_ink7 [snap_up $arm_channel $row_height]
set y_ink6 [snap_down [expr {$y_ink7 + $ink_height + $arm_channel}] $row_height]
set y_ink5 [snap_down [expr {$y_ink6 + $ink_height + $arm_channel}] $row_height]
set y_ink4 [snap_down [expr {$y_ink5 + $ink_height + $arm_channel}] $row_height]
set y_ink3 [snap_down [expr {$y_ink4 + $ink_height + $arm_channel}] $row_height]
set y_hub [snap_up [expr {$y_ink3 + $ink_height + $channel}] $row_height]
set die_height [snap_up [expr {$y_hub + $ink_height + $margin}] $row_height]

# NOTCH
# The serializer takes the southeast corner, 10 um below the nearest partitions and 12 um
# beside them, since the west notch edge takes four inks' egress from the channels.
set notch_margin 10.0
set notch_side_margin 12.0
set notch_x [snap_down [expr {$west_x + $ink_width + $notch_side_margin}] $column_step]
set notch_y [snap_down [expr {$y_ink4 - $notch_margin}] $row_height]

puts "floorplan: die $die_width x $die_height um, notch from x $notch_x and below y $notch_y"

# DIE AND ROWS
# The die is the bounding box and the notch is cut out of it by rows, blockages and
# obstructions, because pins on the inner edges of a polygon die are flagged by the router's checker.
# The rows stop two short of the north edge. The grid gets no stacked vias under the ingress
# pins, so a VDD rail there would be fed along M1 and M2 from the northeast arm alone.
# They start two rows above the south edge, because a rail on the edge, the cells' base
# layers under it and the grid's via stacks on it reach 27 nm past the outline. An even
# count keeps every rail on its own net.
set north_inset [expr {2 * $row_height}]
set south_inset [expr {2 * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $south_inset $die_width [expr {$die_height - $north_inset}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set site_master [[lindex [$block getRows] 0] getSite]
set site_width [um [$site_master getWidth]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $notch_y - 1e-6} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {int(round(($notch_x - [um [lindex $origin 0]]) / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site_master getWidth]
}
set notch [list $notch_x 0 $die_width $notch_y]
create_blockage -region $notch

# The obstructions stand back from the notch edges, so that the egress pins on them keep their spacing.
set pin_clearance 0.2
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round(($notch_x + $pin_clearance) * $dbu)}] 0 \
    [expr {round($die_width * $dbu)}] [expr {round(($notch_y - $pin_clearance) * $dbu)}]
}

# PARTITION PLACEMENT
# Hub and inks 3 and 4 in the northwest quadrant, inks 0 to 2 in the northeast arm over the
# notch, inks 5 to 7 in the southwest arm beside it.
# Inks 4 to 7 are mirrored (MY) to need fewer repeaters. Their egress pins then end 16 um
# nearer the notch west edge, and in inks 4 and 5 the bits with the longest run along the
# channel take the ports nearest it. Inks 0 to 2 stay R0, so that every egress pin stands
# over its own notch ports. Ink 3 stays R0 as well: its notch ports run in the partition's
# own order, and mirrored its bus would cross itself and its longest nets grow.
set orients [dict create 0 R0 1 R0 2 R0 3 R0 4 MY 5 MY 6 MY 7 MY]

# The partition is not a whole number of M5 pitches wide, so a mirrored partition stands
# a few sites further east, where its M5 pins land on the top's tracks again.
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set probe [[$ink_master findMTerm eg_valid] getBBox]
set probe_x [expr {([$probe xMin] + [$probe xMax]) / 2}]
set mirror_shift -1
for {set sites 0} {$sites < 16} {incr sites} {
  set x [expr {round($west_x * $dbu) + $sites * $site_step + [$ink_master getWidth] - $probe_x}]
  if {($x - $m5_origin) % $m5_step == 0} {
    set mirror_shift [um [expr {$sites * $site_step}]]
    break
  }
}
if {$mirror_shift < 0} {
  error "floorplan: no shift puts a mirrored partition's M5 pins on the top's tracks"
}

set places [dict create \
  0 [list $east_x $y_hub] 1 [list $east_x $y_ink3] 2 [list $east_x $y_ink4] \
  3 [list $west_x $y_ink3] 4 [list $west_x $y_ink4] \
  5 [list $west_x $y_ink5] 6 [list $west_x $y_ink6] 7 [list $west_x $y_ink7]]
dict for {index inst} $inks {
  lassign [dict get $places $index] x y
  set orient [dict get $orients $index]
  if {$orient eq "MY"} {
    set x [expr {$x + $mirror_shift}]
  }
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
}
puts "floorplan: partitions $orients, mirrored ones [format %.3f $mirror_shift] um east"

# Two rows and eight sites stay free round each partition, for its edge pins.
set halo_x [expr {8 * $site_width}]
set halo_y [expr {2 * $row_height}]
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
source flow/common/edge_pins.tcl

# ingress, on the north edge over the hub
set ingress [concat in_valid in_ready in_cfg [bus_bits in_region*] [bus_bits in_data*]]
set hub_tracks [tracks M5 [expr {$west_x + 1}] [expr {$west_x + $ink_width - 1}]]
foreach name $ingress x [spread $hub_tracks [llength $ingress]] {
  edge_pin $name M5 north $x $die_height
}

# mask load, fabric clock, resets and the top's own test ports, on the west edge beside the hub
set hub_ports [concat fab_clk fab_rst_n ml_tvalid ml_tready ml_tlast [bus_bits ml_tdest*] [bus_bits ml_tdata*] \
  core_rst_n scan_en test_mode {scan_in[16]} {scan_out[16]} {scan_in[17]} {scan_out[17]} {scan_in[18]} {scan_out[18]}]

# Each partition's two chains come in and out on the west edge beside its own row, or
# beside the row level with it for the northeast arm.
set row_of_ink [dict create 0 $y_hub 1 $y_ink3 2 $y_ink4 3 $y_ink3 4 $y_ink4 5 $y_ink5 6 $y_ink6 7 $y_ink7]
set west_rows [dict create $y_hub $hub_ports]
dict for {index row} $row_of_ink {
  foreach chain [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    dict lappend west_rows $row "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
dict for {row names} $west_rows {
  foreach name $names y [spread [tracks M4 [expr {$row + 1}] [expr {$row + $ink_height - 1}]] [llength $names]] {
    edge_pin $name M4 west $y 0
  }
}

# EGRESS PINS
# Each ink's egress keeps the partition's own pin order along the notch edge, so that its
# wires run straight. The credit input goes first, nearest the notch corner.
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
  dict set egress_x [lindex $entry 1] [expr {[lindex $entry 0] / double($dbu)}]
}
set egress_bits [lmap entry $egress_bits {lindex $entry 1}]
proc ink_egress {index} {
  set names [list eg${index}_credit]
  foreach bit $::egress_bits {
    lappend names [string map [list eg_ eg${index}_] $bit]
  }
  return $names
}

# Inks 0 to 2 drop straight down on M7 over the rows below, interleaved bit by bit so that
# they barely jog. Tracks under the grid's M7 straps stay free.
set free_m7 {}
set half_pitch [expr {$strap_pitch / 2}]
foreach x [tracks M7 [expr {$notch_x + 0.5}] [expr {$die_width - 0.5}]] {
  set phase [expr {fmod($x - $strap_offset + $strap_pitch, $half_pitch)}]
  if {$phase > $strap_width + 0.2 && $phase < $half_pitch - $strap_width / 2 - 0.2} {
    lappend free_m7 $x
  }
}
# Three pins per partition pin, each bit as near under its partition pin as the free tracks allow.
set arm_names {}
foreach name0 [ink_egress 0] name1 [ink_egress 1] name2 [ink_egress 2] {
  lappend arm_names $name0 $name1 $name2
}
set next 0
set arm_tracks {}
foreach bit [concat eg_credit $egress_bits] {
  if {$bit ne "eg_credit"} {
    set target [expr {$east_x + [dict get $egress_x $bit] - 0.1}]
    while {$next < [llength $free_m7] && [lindex $free_m7 $next] < $target} {
      incr next
    }
  }
  for {set k 0} {$k < 3} {incr k} {
    if {$next >= [llength $free_m7]} {
      error "floorplan: the notch north edge has too few free M7 tracks for the arm's egress"
    }
    lappend arm_tracks [lindex $free_m7 $next]
    incr next
  }
}
foreach name $arm_names x $arm_tracks {
  edge_pin $name M7 south $x $notch_y
}

# Ink 3 comes down the channel between the arms, so its pins sit on M5 at the corner end.
set ink3_names [ink_egress 3]
set ink3_span [expr {$ink_width / 4}]
foreach name $ink3_names x [spread [tracks M5 [expr {$notch_x + 1}] [expr {$notch_x + $ink3_span}]] [llength $ink3_names]] {
  edge_pin $name M5 south $x $notch_y
}

# Inks 4 to 7 come east along the channel under their rows. Each takes a quarter of the
# west notch edge, ink 4 at the top, with bits alternating between M4 and M6 upward.
set span [expr {($notch_y - 1) / 4}]
foreach index {4 5 6 7} {
  set top [expr {$notch_y - 1 - ($index - 4) * $span}]
  set names [ink_egress $index]
  set upward [concat [lrange $names 1 end] [lindex $names 0]]
  set m4 {}
  set m6 {}
  foreach {low high} $upward {
    lappend m4 $low
    if {$high ne ""} { lappend m6 $high }
  }
  foreach name $m4 y [spread [tracks M4 [expr {$top - $span + 0.5}] $top] [llength $m4]] {
    edge_pin $name M4 east $y $notch_x
  }
  foreach name $m6 y [spread [tracks M6 [expr {$top - $span + 0.5}] $top] [llength $m6]] {
    edge_pin $name M6 east $y $notch_x
  }
}

# The core clock enters at the notch corner.
edge_pin core_clk M6 east [lindex [tracks M6 [expr {$notch_y - 0.6}] $notch_y] 0] $notch_x

# CHECKS
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else continue
}]
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}
check_macros
save_stage floorplan
