source flow/common/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [asap7_macro_files $::env(MACROS) lef]] {
  read_lef $lef
}
read_def $::env(DEF)

foreach layer {M1 M2 M3 M4 M5} {
}
save_image -resolution 0.05 $::env(IMAGE)
