# A placed top with ink 5 back in R0 at its mirrored place. The floorplan check must fail.
source flow/common/asap7.tcl
set macros {fakeram_256x64 fakeregfile_64x64}
read_lef $tech_lef
foreach lef [concat $cell_lefs [asap7_macro_files $macros lef] [list $::env(INK_LEF)]] {
  read_lef $lef
}
read_def $::env(DEF)
set inst [[ord::get_db_block] findInst u_ink5]
$inst setPlacementStatus PLACED
$inst setOrient R0
write_def $::env(BAD_DEF)
