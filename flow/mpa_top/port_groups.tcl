# Worst slack of the paths that the options select
proc port_slack {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay {*}$args -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# PORT GROUPS
set interfaces [list \
  "ingress in" [list -from [get_ports {in_valid in_cfg in_region[*] in_data[*]}]] \
  "ingress out" [list -to [get_ports in_ready]] \
  "egress in" [list -from [get_ports {eg*_credit}]] \
  "egress out" [list -to [get_ports {eg*_valid eg*_data[*]}]] \
  "mask load in" [list -from [get_ports {ml_tvalid ml_tlast ml_tdest[*] ml_tdata[*]}]] \
  "mask load out" [list -to [get_ports ml_tready]]]
