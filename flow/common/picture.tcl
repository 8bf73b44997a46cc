source flow/common/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [asap7_macro_files $::env(MACROS) lef]] {
  read_lef $lef
}
read_def $::env(DEF)

# The README's picture is drawn coarser.
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
} else {
  set resolution 0.05
}
save_image -resolution $resolution $::env(IMAGE)
