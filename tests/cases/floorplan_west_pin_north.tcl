# A placed wide top with scan_en's pin moved from the west edge to the north edge. The
# floorplan check must fail.
source flow/common/asap7.tcl
set macros {fakeram_256x64 fakeregfile_64x64}
read_lef $tech_lef
foreach lef [concat $cell_lefs [asap7_macro_files $macros lef] [list $::env(INK_LEF)]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
write_def $::env(BAD_DEF)
