source flow/common/asap7.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs [asap7_macro_files {fakeram_256x64 fakeregfile_64x64} lef]] {
  read_lef $lef
}
read_def $build/final.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set channel [open $build/touched_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel

# USED SPARES AND ROUTED NETS
# The spare cells on a touched net (the tie aside) in one colour, the routed
# nets in another, over the box of their pins with 4 um around it. The clock
# leaves span the block's east end and set no bound.
set used {}
set x0 {}
foreach name $touched {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[string match spare_*_low $name]} break
    if {[string match spare_* [$instance getName]] && [[$instance getMaster] getType] eq "CORE"} {
      lappend used [$instance getName]
    }
  }
  if {[string match clknet_* $name]} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set used [lsort -unique $used]
set margin [expr {4 * $units}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $units}
}]
puts "eco picture: [llength $used] spare cells, [llength $touched] nets, area $area um"

foreach name $used {
  select -type Inst -name $name -highlight 0
}
foreach name $touched {
  select -type Net -name $name -highlight 1
}
save_image -area $area -resolution 0.08 -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Clock} false} $::env(IMAGE)
exit
