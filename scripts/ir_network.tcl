read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set layers {M6 M7 M8 M9}

puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# CUT COUNTS
# Cuts and their extent for each via, counted once per via definition.
proc via_cuts {via} {
  global cut_cache
  set name [$via getName]
  if {[info exists cut_cache($name)]} {
    return $cut_cache($name)
  }
  set count 0
  set box {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
    incr count
    set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  set cut_cache($name) [list $count $box]
  return $cut_cache($name)
}

# GRID SHAPES
foreach net_name [split $::env(NETS)] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "ir-network: FAIL no net $net_name in $::env(ODB)"
    exit 1
  }
  puts $out "net $net_name [$net getSigType]"
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $layers} {
          puts $out "wire $net_name $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M6 M7 M8}} continue
      lassign [via_cuts $via] count box
      lassign [$sbox getViaXY] x y
      lassign $box x0 y0 x1 y1
      puts $out "via $net_name $bottom [[$via getTopLayer] getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $count"
    }
  }
}

# PARTITION PINS AND CELLS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  if {![$master isBlock]} {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    puts $out "cell [$inst getName] [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]"
    continue
  }
  puts $out "block [$inst getName] [$master getName] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"

  # The transform's own Tcl binding takes no rectangle, so pins are placed here. Rotated
  # blocks are refused rather than placed wrongly.
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    puts "ir-network: FAIL [$inst getName] is placed $orient, which is not handled"
    exit 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [split $::env(NETS)]} continue
    set net_name [$net getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} continue
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {$orient in {MY R180}} {
          lassign [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox xMax] - $x0}]] x0 x1
        } else {
          lassign [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox xMin] + $x1}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$bbox yMax] - $y1}] [expr {[$bbox yMax] - $y0}]] y0 y1
        } else {
          lassign [list [expr {[$bbox yMin] + $y0}] [expr {[$bbox yMin] + $y1}]] y0 y1
        }
        puts $out "pin $net_name [$inst getName] $layer $x0 $y0 $x1 $y1"
      }
    }
  }
}
puts $out "end"
close $out
puts "ir-network: written $::env(OUT)"
