# A placed partition with tap cells added until it stands at 53.5% with them,
# while the other cells stay as placed. The utilization check must count the
# taps and fail.
source flow/common/asap7.tcl
set macros {fakeram_256x64 fakeregfile_64x64}
read_lef $tech_lef
foreach lef [concat $cell_lefs [asap7_macro_files $macros lef]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc area_um2 {width height} { expr {double($width) * $height / $::units / $::units} }

set core [$block getCoreArea]
set free [area_um2 [$core dx] [$core dy]]
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set free [expr {$free - [area_um2 [$master getWidth] [$master getHeight]]}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cells [expr {$cells + [area_um2 [$master getWidth] [$master getHeight]]}]
  }
}

set master [[ord::get_db] findMaster $tap_cell]
set tap_area [area_um2 [$master getWidth] [$master getHeight]]
set count [expr {int(ceil((0.535 * $free - $cells) / $tap_area))}]
lassign [[lindex [$block getRows] 0] getOrigin] x y
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master extra_tap_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "taps: added $count"

write_def $::env(BAD_DEF)
