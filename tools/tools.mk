# SYNTHESIS
# gatesyn 0.19.0, driven by tools/synth.tcl. Arguments: top, file list, SDC,
# output folder, macro names. The SDC may source the sign-off helper.
SYNTHESIS := gatesyn
run_synthesis = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)"
synthesis_summary = grep -E 'FLOW-040|^cells |^Vt mix' $(1)

# LAYOUT
# laypnr 0.25.0 runs the flow's own Tcl, which holds only OpenROAD commands.
# The thread count is pinned in the flow's setup, so runs repeat exactly.
LAYOUT := laypnr
# tools/layout.tcl holds the options that laypnr has beyond OpenROAD's commands.
run_layout = LAYOUT_OPTIONS=tools/layout.tcl $(LAYOUT) -exit -no_splash -log $(2) $(1)

# A constraint or query that names nothing only warns in the layout tool; these
# messages fail the step.
layout_fatal_messages := STA-0349 STA-0351 STA-0354 STA-0361 STA-0363 STA-0366 STA-0471 STA-0473
check_layout_log = ! grep -E '$(subst $() ,|,$(layout_fatal_messages))' $(1)

# PICTURES
# The layout tool draws nothing, so OpenROAD renders the DEF off screen.
run_picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init $(1)
# Highlighting needs the GUI's own commands, so such a picture runs the GUI off screen and
# its script ends with exit.
run_gui_picture = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init $(1)

# SIMULATION
SIMULATOR := poppy

# EQUIVALENCE
# eqcheck 0.14.0 proves the last layout netlist equal to the RTL with scan_en
# held low. Arguments: top, netlist, synthesis stages, work folder, macros, RTL.
run_equivalence = bash tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" $(6)
