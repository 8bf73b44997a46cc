source flow/common/asap7.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(INK_LEF)]] {
  read_lef $lef
}
read_def $build/$::env(STAGE).def
set block [ord::get_db_block]

# EGRESS NETS
# Every net from a partition's egress pins through its repeaters to the notch ports,
# one highlight colour per ink.
proc egress_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The name given to select is a pattern in which a backslash cannot escape a bracket,
# so each pattern character of a net name goes into a class of its own.
set literal {\\ {[\\]} [ {[[]} ] {[]]} * {[*]} ? {[?]}}

foreach index {3 4 5 6 7} {
  set count 0
  foreach iterm [[$block findInst u_ink$index] getITerms] {
    if {![string match eg_* [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal]} continue
    foreach net [egress_nets [$iterm getNet]] {
      incr count [select -type Net -name [string map $literal [$net getName]] -highlight [expr {$index - 3}]]
    }
  }
  puts "egress picture: ink $index, $count nets highlighted"
}

# REGION
# The southwest arm and ink 3, with both notch edges and the corner.
set area {0 0 175 395}
save_image -area $area -resolution 0.25 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} $::env(IMAGE)
exit
