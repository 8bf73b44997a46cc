# ASAP7 KIT
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set vt_flavors {LVT RVT SLVT}

# Liberty of one corner (SS, TT or FF) over every flavor in use
proc asap7_cell_libs {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAM views are typical only, the same file at every corner
proc asap7_macro_files {macros kind} {
  global lib_dir lef_dir
  set suffix [dict get {lib .lib lef .lef} $kind]
  set dir [dict get [list lib $lib_dir lef $lef_dir] $kind]
  lmap macro $macros { file join $dir $macro$suffix }
}

# CELL CHOICE
# Plain rising-edge flops only, so that each has a scan twin (DFFHQNx1 to SDFHx1).
# The fractional sizes follow the platform's own list, to ease routing.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQN* DHL* DLL*
  SDF* ICG*
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
set decap_cells {DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
