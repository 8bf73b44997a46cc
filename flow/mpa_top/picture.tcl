source flow/common/asap7.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(INK_LEF)]] {
  read_lef $lef
}
read_def $build/$stage.def

# CONGESTION
# A DEF carries no global routes, and the router here takes far longer than the flow's own,
# so the picture shows the placement's estimated wire density. The flow's global route
# reports its overflow in the place log.
if {$stage eq "groute"} {
  set display [list -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} -display_option {{Nets/Signal} false}]
} else {
  set display {}
}

# The M8 and M9 mesh covers two thirds of the die and would hide everything under it.
lappend display -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} -display_option {Layers/V7 false}

# The README's picture is drawn coarser.
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
} else {
  set resolution 0.4
}
save_image -resolution $resolution {*}$display $::env(IMAGE)
