source flow/mpa_ink/setup.tcl

# Release 1.3 on the routed partition of release 1.2.1: BALANCE.line from the
# spare cells of cluster c5, the one nearest the balancer's step control. No
# cell is placed, added, removed or resized. Only pins move between nets.
set base $::env(BASE_DIR)

read_kit_corners {SS FF}
read_db $base/final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# CONNECTIONS
# Instance, pin and the net that it joins. A net that does not exist yet is
# created. The line register is the spare flop, which has no reset and only
# QN: it stores the next line value, reset comes in through the AND with the
# inverted reset, and the gates read QN as the inverted line value.
set connections {
  spare_c5_inv_0   A   net1017
  spare_c5_inv_0   Y   eco_balance_write
  spare_c5_aoi22_0 A1  eco_balance_write
  spare_c5_aoi22_0 A2  _01742_
  spare_c5_aoi22_0 B1  net1017
  spare_c5_aoi22_0 B2  scan_spare_c5_flop_0
  spare_c5_aoi22_0 Y   eco_line_next
  spare_c5_and2_0  A   net939
  spare_c5_and2_0  B   eco_line_next
  spare_c5_and2_0  Y   eco_line_d
  spare_c5_flop_0  D   eco_line_d
  spare_c5_flop_0  CLK clknet_leaf_35_core_clk
  spare_c5_nor2_0  A   _03222_
  spare_c5_nor2_0  B   scan_spare_c5_flop_0
  spare_c5_nor2_0  Y   eco_line_enabled
  spare_c5_or2_0   A   _12876_
  spare_c5_or2_0   B   eco_line_enabled
  spare_c5_or2_0   Y   eco_step_due
  {u_balancer.p4_step$_SDFF_PP0_} D eco_step_due
  spare_c5_inv_1   A   _12878_
  spare_c5_inv_1   Y   eco_line_start_n
  spare_c5_nor2_1  A   _03218_
  spare_c5_nor2_1  B   eco_line_start_n
  spare_c5_nor2_1  Y   eco_line_start_pixel
  spare_c5_nand2_0 A   _03138_
  spare_c5_nand2_0 B   _03138_
  spare_c5_nand2_0 Y   eco_count_step
  spare_c5_oai22_0 A1  eco_count_step
  spare_c5_oai22_0 B1  scan_spare_c5_flop_0
  spare_c5_oai22_0 B2  eco_line_start_pixel
  spare_c5_oai22_0 Y   eco_count_step_allowed_n
  _13497_          A   eco_count_step_allowed_n
}

# The nets of release 1.2.1 that the connections rely on, with what each must
# carry, checked against the drivers before anything is cut.
set expected_drivers {
  net1017                rebuffer1017                     Y
  _01742_                {u_rank_compare.p3_cfg_data[1]$_DFF_P_} QN
  net939                 {}                               {}
  scan_spare_c5_flop_0   spare_c5_flop_0                  QN
  _03222_                {u_balancer.balance_enable$_SDFFE_PP0P_} QN
  _12876_                _21980_                          Y
  _12878_                _21982_                          Y
  _03218_                {u_unpacker.px_valid_q$_SDFF_PP0_} QN
  _03138_                {u_balancer.count_step$_DFF_P_}  QN
  clknet_leaf_35_core_clk {}                              {}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

foreach {name instance pin} $expected_drivers {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is missing from the base layout"
  }
  if {$instance ne "" && [driver_of $net] ne [list $instance $pin]} {
    error "net $name is driven by [driver_of $net], not $instance/$pin"
  }
}

# EDITS
# Spare cells are dont_touch against repair, and keep it once connected.
set touched {}
foreach {instance_name pin net_name} $connections {
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "instance $instance_name is missing"
  }
  set kept [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  set iterm [$instance findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    if {[$old getName] eq $net_name} {
      $instance setDoNotTouch $kept
      continue
    }
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  $instance setDoNotTouch $kept
  lappend touched $net_name
}
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets touched: $touched"

# No spare input may be left open, and every new net has one driver.
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    error "net $name has $drivers drivers and $loads loads"
  }
}
foreach instance [$block getInsts] {
  if {![string match spare_c5_* [$instance getName]]} continue
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$instance getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

# TIMING BEFORE ROUTING
# The untouched nets keep their extracted wires. The touched nets have none
# yet, so every net is estimated from placement here and the paths through the
# new pins are reported against the same estimate of release 1.2.1's paths.
file mkdir $build/reports
estimate_parasitics -placement
set ports {}
foreach {instance_name pin net_name} $connections {
  if {[string match spare_* $instance_name]} continue
  lappend ports "$instance_name/$pin"
}
foreach corner {SS FF} {
  puts [format "eco estimate %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -corner SS -path_delay max -through [get_pins {spare_c5_oai22_0/Y spare_c5_or2_0/Y spare_c5_and2_0/Y}] \
  -group_path_count 3 -fields {capacitance slew fanout} -digits 1
report_checks -corner FF -path_delay min -through [get_pins {spare_c5_oai22_0/Y spare_c5_or2_0/Y spare_c5_and2_0/Y}] \
  -group_path_count 3 -digits 1
report_checks -corner SS -path_delay max -through [get_pins spare_c5_nor2_1/Y] -digits 1
report_checks -corner FF -path_delay min -to [get_pins spare_c5_flop_0/SI] -digits 1
report_checks -corner FF -path_delay min -from [get_pins spare_c5_flop_0/CLK] -digits 1

# WIRES OF THE TOUCHED NETS
# Every wire of a touched net goes, since a cut pin would keep its old
# segment. The routing stage draws them again with every other net held.
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $build/touched_nets.txt w]
puts $channel [join $touched \n]
close $channel

write_db $build/patched.odb
write_def $build/patched.def
