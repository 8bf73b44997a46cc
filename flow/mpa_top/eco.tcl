source flow/mpa_top/setup.tcl
set base $::env(BASE_DIR)
set patch $::env(ECO_PATCH)
set reports $build/reports
file mkdir $reports

# START DATABASE
# The routed top of the released layout, at both corners as its finish stage read it.
read_kit_corners {SS FF}
read_lef $partition_lef
foreach corner {SS FF} {
  read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $partition_lib]
}
read_db $base/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]

# PATCH PROCEDURES
# The patch names database nets by a pin that drives them, since the netlist's and the
# database's names of a net differ. Every net that gains or loses a pin is rerouted.
set eco_cells {}
set eco_nets {}
set eco_removed {}
set touched_nets {}

proc eco_cell {name master} {
  global block eco_cells
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
  lappend eco_cells $name
}

proc eco_net {name} {
  global block eco_nets
  odb::dbNet_create $block $name
  lappend eco_nets $name
}

proc eco_connect {inst pin net} {
  global block
  [[$block findInst $inst] findITerm $pin] connect [$block findNet $net]
}

proc eco_connect_to {inst pin kind args} {
  global block touched_nets
  if {$kind eq "port"} {
    set net [[$block findBTerm [lindex $args 0]] getNet]
  } else {
    set net [[[$block findInst [lindex $args 0]] findITerm [lindex $args 1]] getNet]
  }
  [[$block findInst $inst] findITerm $pin] connect $net
  lappend touched_nets [$net getName]
}

proc eco_disconnect {inst pin} {
  global block touched_nets
  set iterm [[$block findInst $inst] findITerm $pin]
  lappend touched_nets [[$iterm getNet] getName]
  $iterm disconnect
}

proc eco_remove {inst_name} {
  global block touched_nets eco_removed
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
  lappend eco_removed [list $inst_name [[$inst getMaster] getName] [$inst getLocation]]
  odb::dbInst_destroy $inst
}

# TIMING BEFORE
foreach corner {SS FF} {
  read_spef -corner $corner $base/final.spef
}
set changed_pins {}
foreach line [split [string trim [read [open $::env(ECO_POINTS)]]] \n] {
  lappend changed_pins {*}[get_pins $line]
}
report_checks -corner SS -path_delay max -to $changed_pins -group_path_count 5 -fields {slew capacitance} -digits 1 \
  > $reports/eco_before_setup.rpt
report_checks -corner FF -path_delay min -to $changed_pins -group_path_count 5 -fields {slew capacitance} -digits 1 \
  > $reports/eco_before_hold.rpt

# NETLIST PATCH
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}
# The fillers are taken out for the detailed placer and put back where no new cell lands,
# under their own names, so that fill away from the patch stays as it was.
set start_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType]]
  }
}
remove_fillers
global_route -start_incremental
source $patch
puts "eco: [llength $eco_cells] cells added, [llength $eco_removed] removed"
foreach removed $eco_removed {
  puts "eco: removed [lindex $removed 0] [lindex $removed 1] at [lindex $removed 2]"
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the pins that it connects to, a few times over so
# that a chain of new cells settles between its ends. The detailed placer then puts it on
# the nearest free sites, with every start cell locked.
proc pin_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other getAvgXY] found x y
      if {!$found} continue
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {!$found} continue
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2 3 4} {
  foreach name $eco_cells {
    set inst [$block findInst $name]
    set place [pin_mean $inst]
    if {$place eq {}} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    $inst setPlacementStatus [lindex [dict get $start_places $name] 0]
  }
}

set new_boxes {}
foreach name $eco_cells {
  set box [[$block findInst $name] getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set displaced {}
foreach filler $start_fillers {
  lassign $filler name master x y orient status source
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set overlap 0
  foreach new_box $new_boxes {
    lassign $new_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
    lappend displaced $name
    continue
  }
  $inst setSourceType $source
  $inst setPlacementStatus $status
}
puts "eco: fillers displaced [llength $displaced]"
foreach name $displaced {
  puts "eco: displaced $name"
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    puts "eco: placed $name [[$inst getMaster] getName] at [$inst getLocation]"
    continue
  }
  lassign [dict get $start_places $name] status x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
puts "eco: start cells moved $moved"

# ROUTING OF THE TOUCHED NETS
# Only nets that gained or lost a pin, and the new ones, lose their wires and are routed
# again; every other wire stays as it is.
foreach name $eco_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
set rerouted {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco: nets routed again [llength $rerouted]"
foreach name $rerouted {
  puts "eco: net $name"
}

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -or_seed 1 -verbose 1

# FILL, CONNECTION AND THE FINAL LAYOUT
source flow/common/finish.tcl

# TIMING AFTER
set new_pins [get_pins -of_objects [get_cells $eco_cells]]
report_checks -corner SS -path_delay max -to $changed_pins -group_path_count 5 -fields {slew capacitance} -digits 1 \
  > $reports/eco_after_setup.rpt
report_checks -corner FF -path_delay min -to $changed_pins -group_path_count 5 -fields {slew capacitance} -digits 1 \
  > $reports/eco_after_hold.rpt
report_checks -corner SS -path_delay max -through $new_pins -group_path_count 5 -digits 1 > $reports/eco_after_cone_setup.rpt
report_checks -corner FF -path_delay min -through $new_pins -group_path_count 5 -digits 1 > $reports/eco_after_cone_hold.rpt
report_corner_slacks {SS FF}
report_tns
report_tns -min
