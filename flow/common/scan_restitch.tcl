# SCAN CHAINS BY CLOCK LEAF
# Run after the clock tree, ahead of the stitch. The chains are ordered again so
# that flops on one leaf of the tree follow each other, since a link between two
# leaves, and most of all between two clock gates, costs hold buffers at the fast
# corner. The groups are split by x between the chains and snake down and up
# columns of chain_column um, as at placement.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set column [expr {round($chain_column * $units)}]

# UNSTITCH
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[0-9]_} [[$inst getMaster] getName]]} continue
  [$inst findITerm SI] disconnect
  lappend flops $inst
}
for {set index 1} {$index <= [llength $scan_ports]} {incr index} {
  set buffer [$block findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} {
    error "scan output buffer $index is missing"
  }
  [$buffer findITerm A] disconnect
}

# Buffers that repair put on the old links now drive nothing.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getBTermCount] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return 1
}
set removed 1
set dead_buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    if {[string match scan_out_buffer_* [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![drives_nothing $inst]} continue
    set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
      }
    }
    incr dead_buffers
    set removed 1
  }
}
foreach net [$block getNets] {
  if {[string match scan_* [$net getName]] && [$net getITermCount] <= 1 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan: $dead_buffers buffers of the old links removed"

# GROUPS BY LEAF
set groups [dict create]
foreach inst $flops {
  lassign [$inst getLocation] x y
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
}
set ranked {}
dict for {leaf members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set count [llength $members]
  lappend ranked [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
set ranked [lsort -integer -index 1 $ranked]

# SPLIT BETWEEN CHAINS
set chains [llength $scan_ports]
set share [expr {double([llength $flops]) / $chains}]
set chain_groups [lrepeat $chains {}]
set taken 0
foreach group $ranked {
  set index [expr {min($chains - 1, int(($taken + [lindex $group 3] / 2.0) / $share))}]
  lset chain_groups $index [concat [lindex $chain_groups $index] [list $group]]
  incr taken [lindex $group 3]
}

# ORDER
set chain_order {}
foreach ports $scan_ports members $chain_groups {
  set left [lindex $members 0 1]
  set keyed {}
  foreach group $members {
    lassign $group leaf x y
    set band [expr {($x - $left) / $column}]
    set along [expr {$band % 2 ? $y : -$y}]
    lappend keyed [list $leaf $band $along [expr {$band % 2}]]
  }
  set chain_flops {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lassign $entry leaf band along upward
    set order [lsort -integer -index 2 [dict get $groups $leaf]]
    if {!$upward} {
      set order [lreverse $order]
    }
    foreach member $order {
      lappend chain_flops [lindex $member 0]
    }
  }
  lappend chain_order [list {*}$ports $chain_flops]
}
puts "scan: chains ordered by clock leaf, [dict size $groups] leaves"
