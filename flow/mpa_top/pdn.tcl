source flow/mpa_top/setup.tcl
load_top floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 in the hub and channels, vertical M7 straps over everything, and an
# M8 and M9 mesh above them. The M7 straps reach the top's rails through stacked vias, so
# the top needs no straps of its own on M5 and M6, where the partitions route.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch $strap_pitch -offset $strap_offset

# M8 and M9 are as thin as M7 (0.4 ohm a square), and each bump feeds its pad through
# them alone. At 1.6 um every 20 um per net the top dropped 4.7%, and at 2.0 um every
# 10 um it read 2.2% at TT, which is over the top's share at SS, so both layers take the
# mesh settings of the setup: each net every 6 um, about two thirds of both layers.
# flow/mpa_top/bumps.py places the bump feed points on these straps. Offsets count from
# the core, which starts 0.54 um above the south edge, so on the die the M8 straps lie
# 0.54 um north of the M9 figures.
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# The kit's rules want V6 and V8 cuts further apart than pdngen's default arrays.
# A stack from the M7 straps down to every M2 rail spans the strap's width on M3 to M6, and
# with a stack every row it took the vertical tracks beside each strap, where the global
# route overflowed in the hub. The top's own cells draw a few mW, so two columns serve.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 supply pins meet the M7 straps wherever they cross. The default V6
# array puts cuts 34 nm apart, under the kit's 45 nm spacing.
define_pdn_grid -name partitions -macro -cells mpa_ink -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# GRID CHECK
check_supplies

# Every M6 supply strap of every partition must carry at least one V6 cut of its own net.
# The abstract also has short stubs at the strap ends, inside the strap, which are skipped.
set block [ord::get_db_block]
set unfed {}
set strap_count 0
foreach net_name {VDD VSS} {
  set cuts {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      if {[[$via getBottomLayer] getName] eq "M6"} {
        lappend cuts [$sbox getBox]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mpa_ink"} continue
    set shapes {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $box
        lappend shapes $box
      }
    }
    foreach box $shapes {
      set stub 0
      foreach other $shapes {
        if {$other ne $box && [$other contains $box] && [$other area] > [$box area]} {
          set stub 1
        }
      }
      if {$stub} continue
      incr strap_count
      set fed 0
      foreach cut $cuts {
        if {[$box contains $cut]} {
          set fed 1
          break
        }
      }
      if {!$fed} {
        lappend unfed "[$inst getName]/$net_name at y [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]"
      }
    }
  }
}
puts "grid: [expr {$strap_count - [llength $unfed]}] of $strap_count partition supply straps joined to the M7 straps"
if {[llength $unfed]} {
  error "grid: partition supply straps without a via: [lrange $unfed 0 9]"
}

save_stage pdn
