# Track positions of a layer between lo and hi, along the axis across its direction.
proc tracks {layer_name lo hi} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set first [expr {max(0, int(ceil(($lo * $::dbu - $origin) / double($step))))}]
  set positions {}
  for {set k $first} {$k < $count} {incr k} {
    set position [um [expr {$origin + $k * $step}]]
    if {$position > $hi} break
    lappend positions $position
  }
  return $positions
}

# Picks count positions spread evenly over a list of free tracks.
proc spread {positions count} {
  set total [llength $positions]
  if {$count > $total} {
    error "floorplan: $count pins need more than the $total free tracks"
  }
  set picked {}
  for {set k 0} {$k < $count} {incr k} {
    lappend picked [lindex $positions [expr {int(($k + 0.5) * $total / $count)}]]
  }
  return $picked
}

# Places a pin on an edge: north and south edges take vertical layers, east and west horizontal ones.
# The shape lies on the top's side of the edge line.
set pin_length 0.4
proc edge_pin {name layer_name side along line} {
  set width [um [[$::tech findLayer $layer_name] getWidth]]
  set half [expr {$::pin_length / 2}]
  switch $side {
    north { set location [list $along [expr {$line - $half}]]; set size [list $width $::pin_length] }
    south { set location [list $along [expr {$line + $half}]]; set size [list $width $::pin_length] }
    west  { set location [list [expr {$line + $half}] $along]; set size [list $::pin_length $width] }
    east  { set location [list [expr {$line - $half}] $along]; set size [list $::pin_length $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

proc bus_bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}
