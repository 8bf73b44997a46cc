# SPARE CELLS
# Clusters of spare cells for later metal-only fixes, placed after global
# placement and before the scan chains are stitched. Each cluster is
# {label x y}, in um, and every cluster gets the whole mix, a list of
# {kind master count}. Cells are named spare_LABEL_KIND_INDEX. Every signal
# input is tied to one tie cell of the cluster and every output is left open.
# A flop's clock pin joins clock_net and its scan enable joins scan_enable_net,
# and its scan input stays open for the stitch, so it lands on a chain of its
# own clock's domain. The logic cells and ties are set dont_touch so that repair
# neither removes nor resizes them. The flops are not, since a dont_touch flop
# stops the tree builder.
proc place_spares {clusters mix tie_master clock_net scan_enable_net} {
  set block [ord::get_db_block]
  set database [ord::get_db]
  set units [$block getDbUnitsPerMicron]

  set clock [$block findNet $clock_net]
  set scan_enable [$block findNet $scan_enable_net]
  if {$clock eq "NULL" || $scan_enable eq "NULL"} {
    error "spares: no net $clock_net or $scan_enable_net"
  }
  set tie_cell [$database findMaster $tie_master]
  if {$tie_cell eq "NULL"} {
    error "spares: no master $tie_master"
  }

  set placed 0
  foreach cluster $clusters {
    lassign $cluster label x y
    set location [list [expr {round($x * $units)}] [expr {round($y * $units)}]]

    set tie [odb::dbInst_create $block $tie_cell spare_${label}_tie]
    set tie_net [odb::dbNet_create $block spare_${label}_low]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    foreach entry $mix {
      lassign $entry kind master_name count
      set master [$database findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${label}_${kind}_$index]
        set sequential 0
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          set pin [$mterm getName]
          if {[$mterm getSigType] eq "CLOCK"} {
            $iterm connect $clock
            set sequential 1
          } elseif {$pin eq "SE"} {
            $iterm connect $scan_enable
          } elseif {$pin eq "SI"} {
            continue
          } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        if {!$sequential} {
          $inst setDoNotTouch 1
        }
        incr placed
      }
    }
    $tie_net setDoNotTouch 1
  }
  global_connect
  puts "spares: $placed cells in [llength $clusters] clusters, with [llength $clusters] ties"
}
