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

set faults {}
foreach index {3 4 5 6 7} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match eg${index}_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }

  # Each egress pin must reach its own port and no other.
  set partition [$block findInst u_ink$index]
  if {$partition eq "NULL"} {
    lappend faults "no partition u_ink$index"
    continue
  }
  set pins 0
  set nets {}
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match eg_* $pin] || ![$iterm isOutputSignal]} continue
    incr pins
    set reached {}
    foreach net [egress_nets [$iterm getNet]] {
      lappend nets $net
      foreach bterm [$net getBTerms] {
        lappend reached [$bterm getName]
      }
    }
    set port eg${index}_[string range $pin 3 end]
    if {$reached ne [list $port]} {
      lappend faults "ink $index, pin $pin reaches [expr {[llength $reached] ? [join $reached {, }] : {no port}}], not $port"
    }
  }
  if {$pins == 0 || $pins != [llength $ports]} {
    lappend faults "ink $index, $pins egress pins and [llength $ports] egress ports"
  }

  set highlighted 0
  foreach net $nets {
    incr highlighted [select -type Net -name [string map $literal [$net getName]] -highlight [expr {$index - 3}]]
  }
  puts "egress picture: ink $index, $pins pins, [llength $ports] ports, [llength $nets] nets, $highlighted highlighted"
  if {$highlighted != [llength $nets]} {
    lappend faults "ink $index, $highlighted nets highlighted of the [llength $nets] from its egress pins to its ports"
  }
}

# A picture that leaves out an egress net is not drawn.
if {[llength $faults]} {
  foreach fault $faults {
    puts "egress picture: FAIL $fault"
  }
  exit 1
}

# REGION
# The southwest arm and ink 3, with both notch edges and the corner.
set area {0 0 175 395}
save_image -area $area -resolution 0.25 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} $::env(IMAGE)
exit
