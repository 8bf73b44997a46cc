source flow/mpa_top/setup.tcl
set_thread_count 3
set corner $::env(CORNER)
set views $build/views
# Views of the same database with other partition views go to a folder of their own.
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}

# One corner a session, the partition's view of the same corner included: with
# several loaded, every view takes the slow corner's clock-to-output.
read_kit $corner
read_lef $partition_lef
read_liberty [string map [list _SS.lib _$corner.lib] $partition_lib]
load_stage final
source $platform_dir/setRC.tcl
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $views/mpa_top.sdc

write_timing_model -library_name mpa_top_$corner $views/mpa_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mpa_top.lef
}
