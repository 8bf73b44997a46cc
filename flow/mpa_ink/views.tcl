source flow/mpa_ink/setup.tcl
set_thread_count 3
set corner $::env(CORNER)
set views $build/views

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
read_kit $corner
load_stage final
set ::clock_tree_built 1
read_sdc $views/mpa_ink.sdc
source $platform_dir/setRC.tcl
read_spef $build/final.spef

write_timing_model -library_name mpa_ink_$corner $views/mpa_ink_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mpa_ink.lef
}
