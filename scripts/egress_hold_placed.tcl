# Egress hold at FF on the placed top, before the clock tree, for each ink. With ideal
# clocks a partition's outputs leave its pins after the partition's own insertion delay,
# which a balanced tree takes back, so each ink's worst slack is read less the smallest
# insertion delay of the partition's fast view.
source flow/mpa_top/setup.tcl
load_top_fast place
estimate_parasitics -placement

# PARTITION INSERTION DELAY
set channel [open [string map {_SS.lib _FF.lib} $partition_lib]]
set liberty [read $channel]
close $channel
set insertion {}
foreach {match values} [regexp -all -inline {min_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"} $liberty] {
  foreach value [split $values ,] {
    if {$insertion eq "" || $value < $insertion} {
      set insertion $value
    }
  }
}
if {$insertion eq ""} {
  error "egress hold: no min_clock_tree_path in the partition's fast view"
}
puts [format "egress hold: partition insertion delay at FF %.1f ps at least" $insertion]

# WORST HOLD BY INK
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
for {set ink 0} {$ink < 8} {incr ink} {
  set ports [get_ports "eg${ink}_valid eg${ink}_data*"]
  if {[llength $ports] != 257} {
    error "egress hold: ink $ink has [llength $ports] egress outputs, not 257"
  }
  set path [lindex [find_timing_paths -to $ports -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    error "egress hold: no hold path to ink $ink's egress"
  }
  set port [get_full_name [$path endpoint]]
  set pin [$block findITerm "u_ink$ink/[string map [list eg${ink}_ eg_] $port]"]
  lassign [$pin getAvgXY] found pin_x pin_y
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$bpin getBBox]
  set run [expr {(abs($pin_x - ([$box xMin] + [$box xMax]) / 2) + abs($pin_y - ([$box yMin] + [$box yMax]) / 2)) / double($units)}]
  set slack [expr {[$path slack] * 1e12}]
  puts [format "egress hold: ink %d worst %-16s run %6.1f um, placed slack %7.1f ps, less insertion %7.1f ps" \
    $ink $port $run $slack [expr {$slack - $insertion}]]
}
