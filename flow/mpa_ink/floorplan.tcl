source flow/mpa_ink/setup.tcl

read_kit SS
read_verilog $build/synth.v
link_design $design
read_constraints

# OUTLINE
# The tool puts rows on multiples of their height from the die's corner, so the
# rows are made again at the inset, and the M2 tracks, which follow the rows'
# pins, move with them.
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space 0
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set inset [expr {round($row_inset * $units)}]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [$die xMax] [expr {[$die yMax] + 2 * $inset}]]
$block setCoreArea [odb::new_Rect 0 $inset [$die xMax] [expr {[$die yMax] + $inset}]]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site_master [$row getSite]
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master $x [expr {$y + $inset}] $orient HORIZONTAL $sites [$site_master getWidth]
}
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {$offset + $row_inset}] -y_pitch 0.270
}

set core [$block getCoreArea]
set width [expr {double([$core xMax]) / $units}]
set height [expr {double([$core yMax]) / $units}]

# Macros stand on the M4 track pitch, below the top row's edge.
proc snap_down {value} { expr {floor($value / 0.048 + 1e-6) * 0.048} }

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
  place_macro -macro_name $name -location [list $x [snap_down [expr {$height - $ram_height}]]] \
    -orientation $orient
}

# COVERAGE MACROS
# Both register files stand at the east edge, pins facing west to the balancer.
lassign [master_size fakeregfile_64x64] file_width file_height
set file_gap 2.16
set y [snap_down [expr {$height - $file_height}]]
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
# A 2 um halo keeps rows off the macros' edges and pins. The tool puts taps at
# both ends of every row piece and every 50 um along each row, far more than the
# kit's latch-up rule asks (a device within 30 um of a tap, ACTIVE.LUP.1). Most
# were end caps in pairs on the 10 um row pieces between the macros.
# A row shares its n-well with one neighbour and its p-well with the other, and
# a tap serves both wells of its row. So the even rows keep the taps that hold
# every point of each of their pieces within tap_reach of one, and an odd row
# keeps its own only where the even rows on both sides leave a point of it
# farther than that.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

set tap_reach 25.0
set reach [expr {round($tap_reach * $units)}]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [[$block getCoreArea] yMin]
proc row_of {y} { expr {($y - $::row_base) / $::row_pitch} }

set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [row_of [$box yMin]] [list [$box xMin] [$box xMax]]
}
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  dict lappend taps [row_of [$box yMin]] [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
proc row_taps {row} {
  expr {[dict exists $::taps $row] ? [lsort -integer -index 0 [dict get $::taps $row]] : {}}
}

# Taps that keep every point of a piece within reach, chosen from the piece.
proc cover_piece {piece candidates} {
  lassign $piece covered x1
  set chosen {}
  while {$covered < $x1} {
    set choice {}
    foreach tap $candidates {
      set x [lindex $tap 0]
      if {$x >= [lindex $piece 0] && $x <= $x1 && $x <= $covered + $::reach} {
        set choice $tap
      }
    }
    if {$choice eq {} || [lindex $choice 0] + $::reach <= $covered} {
      error "taps: a row piece at [expr {double([lindex $piece 0]) / $::units}] um has no tap within reach"
    }
    lappend chosen $choice
    set covered [expr {[lindex $choice 0] + $::reach}]
  }
  return $chosen
}

# Whether kept taps of a neighbouring row, on the same piece of it, reach every
# point of the piece, sampled every micron.
proc neighbour_covers {piece row} {
  if {![dict exists $::pieces $row]} { return 0 }
  lassign $piece x0 x1
  for {set x $x0} {$x <= $x1} {incr x $::units} {
    set found 0
    foreach other [dict get $::pieces $row] {
      lassign $other y0 y1
      if {$x < $y0 || $x > $y1} continue
      foreach tap [dict get $::kept $row] {
        set tap_x [lindex $tap 0]
        if {$tap_x >= $y0 && $tap_x <= $y1 && abs($tap_x - $x) <= $::reach} {
          set found 1
          break
        }
      }
    }
    if {!$found} { return 0 }
  }
  return 1
}

set kept [dict create]
foreach row [lsort -integer [dict keys $pieces]] {
  dict set kept $row {}
  if {$row % 2} continue
  foreach piece [dict get $pieces $row] {
    dict set kept $row [concat [dict get $kept $row] [cover_piece $piece [row_taps $row]]]
  }
}
foreach row [lsort -integer [dict keys $pieces]] {
  if {!($row % 2)} continue
  foreach piece [dict get $pieces $row] {
    if {[neighbour_covers $piece [expr {$row - 1}]] && [neighbour_covers $piece [expr {$row + 1}]]} continue
    dict set kept $row [concat [dict get $kept $row] [cover_piece $piece [row_taps $row]]]
  }
}

# Every other cell of the kit has a substrate label 35 to 48 nm past its right
# side, so the end caps on the die's east edge stay, to keep the labels inside.
set east_edge [[$block getDieArea] xMax]
set removed 0
foreach row [dict keys $taps] {
  set keep [lmap tap [dict get $kept $row] { lindex $tap 1 }]
  foreach tap [dict get $taps $row] {
    if {[[[lindex $tap 1] getBBox] xMax] == $east_edge} {
      lappend keep [lindex $tap 1]
    }
  }
  foreach tap [dict get $taps $row] {
    if {[lindex $tap 1] ni $keep} {
      odb::dbInst_destroy [lindex $tap 1]
      incr removed
    }
  }
}
puts "taps: $removed removed"

report_utilization
save_stage floorplan
