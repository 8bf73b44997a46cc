source flow/common/asap7.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(INK_LEF)]] {
  read_lef $lef
}
read_def $build/final.def
set block [ord::get_db_block]

# PATCHED REGION
# The new cells, highlighted, with 8 um around them.
set margin [expr {8 * [$block getDbUnitsPerMicron]}]
set x0 {}
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_PREFIX)_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {$x0 eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}]
puts "eco picture: area $area um"

select -type Inst -name "$::env(ECO_PREFIX)_*" -highlight 0
save_image -area $area -resolution 0.04 -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -display_option {{Nets/Clock} false} $::env(IMAGE)
exit
