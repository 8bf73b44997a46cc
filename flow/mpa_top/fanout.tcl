# HUB FAN-OUT TRUNKS
# Sourced after global placement, before repair. A register of the top whose output
# reaches at least fanout_partitions partitions drives one strong buffer beside it, and
# that buffer a trunk of BUFx12f along each partition column, with a plain wire from the
# trunk to every partition pin. Repair left to itself built a tree of its own on each
# such net, with 15 repeaters a net on mw_data where the trunks take 6 or 7.
# The trunks run north and south on M7 over the partitions, whose delay a millimetre
# stays within 4 % from 150 to 250 um, so a stage may carry up to trunk_length of wire.
set fanout_partitions 4
set trunk_buffer BUFx12f_ASAP7_75t_R
# Buffers beside the register drive the run along the channels to the far column, on M4
# and M6, where a BUFx12f left up to 323 ps of slew at the far end against a limit of 320.
set root_buffer BUFx16f_ASAP7_75t_R
set trunk_length 170.0
# A trunk buffer stands this far outside the partition edge of the pin it sits beside.
set trunk_offset 2.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc micron {value} {
  expr {$value / double($::units)}
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [micron $x] [micron $y]
}

# A point just outside the partition edge nearest the pin, where a cell can stand.
proc beside_pin {iterm} {
  lassign [iterm_xy $iterm] x y
  set box [[$iterm getInst] getBBox]
  set edges [list \
    north [expr {[micron [$box yMax]] - $y}] south [expr {$y - [micron [$box yMin]]}] \
    east [expr {[micron [$box xMax]] - $x}] west [expr {$x - [micron [$box xMin]]}]]
  set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch $side {
    north { list $x [expr {[micron [$box yMax]] + $::trunk_offset}] }
    south { list $x [expr {[micron [$box yMin]] - $::trunk_offset}] }
    east  { list [expr {[micron [$box xMax]] + $::trunk_offset}] $y }
    west  { list [expr {[micron [$box xMin]] - $::trunk_offset}] $y }
  }
}

proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# BROADCAST NETS
# Synthesis often drives such a net from the register's inverted output through an
# inverter, which counts as the register here.
proc register_output {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return 1
  }
  if {![string match INV* [$master getName]]} {
    return 0
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

set broadcast {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$master isBlock]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < $fanout_partitions || ![register_output $driver]} continue
  set reached [lsort -unique [lmap iterm $loads {[$iterm getInst] getName}]]
  if {[llength $reached] >= $fanout_partitions} {
    lappend broadcast [list $net $driver $loads]
  }
}
puts "fanout: [llength $broadcast] register outputs reach $fanout_partitions partitions or more"

# TRUNKS
# Loads are grouped by partition column. Each column's trunk lies at the median x of its
# pins and leaves the root's row up and down, one leg each way. Walking away from the
# root, a stage takes trunk and branch wire until the next pin would pass trunk_length,
# and the next trunk buffer then stands in the channel beside the last pin taken. The
# legs share the root's own stage, nearest leg first, and a leg that no longer fits in
# it starts with a buffer beside the root.
set trunk_buffers {}
set long_buffers {}
set trunk_nets {}
set index 0
foreach entry $broadcast {
  lassign $entry net driver loads
  lassign [iterm_xy $driver] root_x root_y

  set columns [dict create]
  foreach iterm $loads {
    dict lappend columns [[[$iterm getInst] getBBox] xMin] $iterm
  }
  set legs {}
  dict for {column pins} $columns {
    set trunk_x [median [lmap iterm $pins {lindex [iterm_xy $iterm] 0}]]
    foreach direction {up down} {
      set leg {}
      foreach iterm $pins {
        set y [lindex [iterm_xy $iterm] 1]
        if {($direction eq "up") == ($y >= $root_y)} {
          lappend leg [list [expr {abs($y - $root_y)}] $iterm]
        }
      }
      if {[llength $leg] == 0} continue
      set leg [lsort -real -index 0 $leg]
      set reach [expr {abs($trunk_x - $root_x) + [lindex $leg 0 0]}]
      lappend legs [list $reach $trunk_x [lmap item $leg {lindex $item 1}]]
    }
  }

  set root_wire 0.0
  set root_loads {}
  foreach item [lsort -real -index 0 $legs] {
    lassign $item reach trunk_x leg

    # Each stage: location of its buffer (none for the root's own), the pins it drives, and
    # whether its wire is longer than a stage may be, so that repair buffers it on the way.
    set leg_stages [list [list "" {} 0]]
    set wire [expr {$root_wire + abs($trunk_x - $root_x)}]
    set last_y $root_y
    set last_pin ""
    foreach iterm $leg {
      lassign [iterm_xy $iterm] x y
      set step [expr {abs($y - $last_y) + abs($x - $trunk_x)}]
      if {$wire + $step > $trunk_length} {
        if {[llength $leg_stages] == 1 && $last_pin ne ""} {
          set root_wire $wire
        }
        if {$last_pin eq ""} {
          set long [expr {abs($trunk_x - $root_x) + $step > $trunk_length}]
          lappend leg_stages [list [list $root_x $root_y] {} $long]
          set wire [expr {abs($trunk_x - $root_x)}]
        } else {
          lassign [beside_pin $last_pin] bx by
          lappend leg_stages [list [list $trunk_x $by] {} [expr {$step > $trunk_length}]]
          set step [expr {abs($y - [lindex [iterm_xy $last_pin] 1]) + abs($x - $trunk_x)}]
          set wire 0.0
        }
      }
      set wire [expr {$wire + $step}]
      set last_y $y
      set last_pin $iterm
      lset leg_stages end 1 [concat [lindex $leg_stages end 1] [list $iterm]]
    }
    if {[llength $leg_stages] == 1} {
      set root_wire $wire
    }

    # Farthest stage first, so that each buffer takes the next one's input as a load.
    set next_input {}
    for {set k [expr {[llength $leg_stages] - 1}]} {$k >= 1} {incr k -1} {
      lassign [lindex $leg_stages $k] location pins long
      set load_pins [concat [lmap iterm $pins {sta_pin $iterm}] $next_input]
      set cell [expr {$location eq [list $root_x $root_y] ? $root_buffer : $trunk_buffer}]
      set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $load_pins \
        -location $location -buffer_name buffer_trunk_$index -net_name trunk_$index]
      incr index
      lappend trunk_buffers $buffer
      if {$long} {
        lappend long_buffers $buffer
      }
      set next_input [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set root_loads [concat $root_loads [lmap iterm [lindex $leg_stages 0 1] {sta_pin $iterm}] $next_input]
  }

  # The register keeps its own loads in the top and drives the root buffer right beside it.
  set root [insert_buffer -buffer_cell $root_buffer -net [$net getName] -load_pins $root_loads \
    -location [list $root_x $root_y] -buffer_name buffer_trunk_$index -net_name trunk_$index]
  incr index
  lappend trunk_buffers $root
}

# The trunks stay as built. Repair would otherwise buffer them again for its own wire limit.
# A stage whose first pin lies beyond a stage's length from its buffer is left to repair.
if {[llength $trunk_buffers]} {
  set_dont_touch $trunk_buffers
  set kept {}
  foreach buffer $trunk_buffers {
    if {$buffer ni $long_buffers} {
      lappend kept $buffer
    }
  }
  set trunk_nets [get_nets -of_objects [get_pins -of_objects $kept -filter "direction == output"]]
  set_dont_touch $trunk_nets
}
puts "fanout: [llength $long_buffers] trunk stages too long for one buffer, left to repair"
puts "fanout: [llength $trunk_buffers] trunk buffers on [llength $trunk_nets] nets"
detailed_placement
