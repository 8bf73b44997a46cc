# TOP SYNTHESIS
# gatesyn 0.19.0, driven by tools/mpa_top_synth.tcl, with the partition as a black box
# from its Liberty view. Arguments: file list, SDC, output folder, partition Liberty.
run_top_synthesis = $(SYNTHESIS) tools/mpa_top_synth.tcl $(1) $(2) $(3) $(4)
