# SPARE CELLS
# Sourced after global placement and before the chains are stitched. Each cluster sits at
# the centre of the registers of the logic it serves, and the detailed placer gives its
# cells their legal places. Combinational cells carry no module name after synthesis,
# so the registers and clock gates stand for the logic.
set block [ord::get_db_block]
set database [ord::get_db]
set units [$block getDbUnitsPerMicron]

# CLUSTERS
# name, clock of its flops, instances of the logic it serves
# The limiter's table of 576 flops would pull its centre 65 um north of the arithmetic,
# where the release 1.1 change went in, so the table is left out.
set spare_clusters {
  limiter   core_clk {^u_limiter\.(?!g_limit)}
  hub       core_clk {^u_ingress\.(cfg_|limit_valid|t1_cfg|u_config_gate)}
  ingress   core_clk {^u_ingress\.(t1_(data|region|valid)|px_|in_ready|u_t1_gate|u_pixel_gate)}
  credit    core_clk {^u_ingress\.credit_}
  mask_load fab_clk  {^u_ml_fifo\.(g_entry|write_pointer|write_gray|packet_start|ml_tready)}
}

# CONTENTS OF A CLUSTER
# Enough basic gates for a change the size of release 1.1's (ten inverters, AND4, OR4,
# MAJ, AO32, AOI211): an AND4 or OR4 is two NAND2 and a NOR2 or the reverse, an AO32 a
# NAND3 and two NAND2, an AOI211 an AND2 and a NOR3.
set spare_kinds {
  inv     INVx1_ASAP7_75t_R    8
  invx2   INVx2_ASAP7_75t_R    2
  nand2   NAND2x1_ASAP7_75t_R  5
  nor2    NOR2x1_ASAP7_75t_R   3
  nand3   NAND3x1_ASAP7_75t_R  2
  nor3    NOR3x1_ASAP7_75t_R   1
  and2    AND2x2_ASAP7_75t_R   2
  or2     OR2x2_ASAP7_75t_R    1
  aoi21   AOI21x1_ASAP7_75t_R  1
  oai21   OAI21x1_ASAP7_75t_R  1
  aoi22   AOI22x1_ASAP7_75t_R  1
  maj     MAJx2_ASAP7_75t_R    1
  xor2    XOR2x1_ASAP7_75t_R   1
  buf     BUFx4_ASAP7_75t_R    2
  flop    SDFHx1_ASAP7_75t_R   4
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R

# Cells are set out in rows of this width around the centre before legalization.
set spare_row_width 6.0
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]

# OBSTACLES
# Partitions and placement blockages, the notch among them. A centre on one of them
# moves out past its nearest edge.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_centre {x y margin obstacles} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
      set moves [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
        [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]]
      set best [lindex [lsort -real -index 0 [lmap move $moves {
        list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
      }]] 0]
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} break
  }
  list $x $y
}

# CLOCKS
set clock_nets [dict create]
foreach clock {core_clk fab_clk} {
  set net [[$block findBTerm $clock] getNet]
  if {$net eq "NULL"} {
    error "spares: $clock drives no net"
  }
  dict set clock_nets $clock $net
}

# PLACEMENT
set spare_count 0
foreach {cluster clock pattern} $spare_clusters {
  set sum_x 0.0
  set sum_y 0.0
  set found 0
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr found
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst $x $y]
    }
  }
  if {!$found} {
    error "spares: no instance of $cluster matches $pattern"
  }
  set centroid_x [expr {$sum_x / $found}]
  set centroid_y [expr {$sum_y / $found}]

  set cells [list [list ${cluster}_tiehi $spare_tie_high] [list ${cluster}_tielo $spare_tie_low]]
  foreach {kind master count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${cluster}_${kind}_$index $master]
    }
  }

  # Rows around the centre
  set rows {}
  set row {}
  set width 0.0
  foreach cell $cells {
    set master [$database findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "spares: no cell [lindex $cell 1]"
    }
    set cell_width [expr {double([$master getWidth]) / $units}]
    if {$width + $cell_width > $spare_row_width && [llength $row]} {
      lappend rows $row
      set row {}
      set width 0.0
    }
    lappend row [list {*}$cell $width]
    set width [expr {$width + $cell_width}]
  }
  lappend rows $row
  set height [expr {[llength $rows] * $row_height}]
  set margin [expr {round((($spare_row_width > $height ? $spare_row_width : $height) / 2.0 + 1.0) * $units)}]
  lassign [free_centre $centroid_x $centroid_y $margin $obstacles] centre_x centre_y

  # Scan enable from the cluster's nearest scan flop, whose net global placement has
  # already buffered. On the port net the spares would get a port buffer of their own.
  if {![llength $flops]} {
    error "spares: no scan flop among the instances of $cluster"
  }
  set nearest [lindex [lsort -real -index 0 [lmap flop $flops {
    list [expr {abs([lindex $flop 1] - $centre_x) + abs([lindex $flop 2] - $centre_y)}] [lindex $flop 0]
  }]] 0 1]
  set scan_enable [[$nearest findITerm SE] getNet]

  set high [odb::dbNet_create $block spare_${cluster}_high]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set row_y [expr {$centre_y - $height / 2.0 * $units}]
  foreach row $rows {
    foreach cell $row {
      lassign $cell name master_name offset
      set inst [odb::dbInst_create $block [$database findMaster $master_name] spare_$name]
      $inst setLocation [expr {round($centre_x + ($offset - $spare_row_width / 2.0) * $units)}] [expr {round($row_y)}]
      $inst setPlacementStatus PLACED
      incr spare_count

      # Ties drive every input of their cluster. The inputs of NAND and AND gates are
      # held high and all others low, so that a fix which uses fewer inputs than a gate
      # has finds the rest at the level that lets the used ones through.
      if {$master_name eq $spare_tie_high} {
        [$inst findITerm H] connect $high
      } elseif {$master_name eq $spare_tie_low} {
        [$inst findITerm L] connect $low
      } elseif {[string match SDFH* $master_name]} {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      } else {
        set level [expr {[regexp {^(NAND|AND)} $master_name] ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
          $iterm connect $level
        }
      }

      # The tree builder stops at a flop that is dont_touch, so only the gates and ties are.
      if {![string match SDFH* $master_name]} {
        $inst setDoNotTouch 1
      }
    }
    set row_y [expr {$row_y + $row_height * $units}]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  puts [format "spares: %s, %d cells at %.1f %.1f, centre of %d instances at %.1f %.1f" $cluster \
    [llength $cells] [expr {$centre_x / $units}] [expr {$centre_y / $units}] $found \
    [expr {$centroid_x / $units}] [expr {$centroid_y / $units}]]
}
global_connect
puts "spares: $spare_count cells in [expr {[llength $spare_clusters] / 3}] clusters"
