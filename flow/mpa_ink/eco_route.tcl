source flow/mpa_ink/setup.tcl

# The touched nets are routed in a scratch layout in which every other net is
# held as special wiring, so that the router can neither move nor rip it up.
# The layers are those that the mapping needs, and the routes are spliced into
# the patched layout afterwards. The scratch session starts from the DEF,
# since the held nets are rewritten there.
set eco_layers {M2 M4}

read_lef $tech_lef
foreach lef [concat $cell_lefs [asap7_macro_files $macros lef]] {
  read_lef $lef
}
read_def $build/patched.def
set block [ord::get_db_block]

set channel [open $build/touched_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel

# HELD NETS
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [llength $touched] to route on [join $eco_layers -]"

# ROUTE
lassign $eco_layers bottom top
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose
detailed_route -output_drc $build/reports/eco_route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -or_seed 1 -verbose 1
write_def $build/scratch.def
