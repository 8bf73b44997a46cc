# A placed partition with one mask macro turned, one egress pin moved to the
# north edge and one flop taken off its chain. The floorplan check must fail.
source flow/common/asap7.tcl
set macros {fakeram_256x64 fakeregfile_64x64}
read_lef $tech_lef
foreach lef [concat $cell_lefs [asap7_macro_files $macros lef]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm eg_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 1000 [expr {[$die yMax] - 100}] 1024 [$die yMax]

foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    $si disconnect
    break
  }
}

write_def $::env(BAD_DEF)
