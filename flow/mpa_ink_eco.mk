# METAL-ONLY ECO OF THE PARTITION
# Kept for later fixes and not run by make signoff. The routed partition in INK_BUILD
# gets a change from its spare cells. As it stands the stage holds release 1.3's
# BALANCE.line, made on release 1.2.1's routed partition, and applies only to that
# layout. The stages key on the routed layout's content, so the ECO follows it and
# never the other way round.
INK_ECO_BUILD ?= build/mpa_ink_eco
INK_RELEASE_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(INK_DESIGN))
INK_ECO_MASKS := M2 V1 V2 M3 V3 M4

.PHONY: ink-eco ink-eco-synth ink-eco-equiv ink-eco-masks ink-eco-picture

ink-eco: $(INK_ECO_BUILD)/final.def $(INK_ECO_BUILD)/final.gds
ink-eco-synth: $(INK_ECO_BUILD)/resynth/synth.v
ink-eco-equiv: $(INK_ECO_BUILD)/equiv/passed
ink-eco-masks: $(INK_ECO_BUILD)/masks.txt

$(INK_ECO_BUILD)/patch.key: $(INK_BUILD)/final.odb $(INK_BUILD)/final.def flow/mpa_ink/eco.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_ECO_BUILD)/route.key: $(INK_ECO_BUILD)/patched.def flow/mpa_ink/eco_route.tcl scripts/def_splice.py $(INK_COMMON) FORCE
	$(update_key)
$(INK_ECO_BUILD)/final.key: $(INK_ECO_BUILD)/eco.def flow/mpa_ink/eco_finish.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_ECO_BUILD)/gds.key: $(INK_ECO_BUILD)/final.def flow/common/gds.py flow/common/asap7.tcl FORCE
	$(update_key)
$(INK_ECO_BUILD)/resynth.key: $(INK_RELEASE_RTL) $(INK_DESIGN) $(INK_SDC) tools/synth.tcl tools/tools.mk flow/common/asap7.tcl FORCE
	$(update_key)
$(INK_ECO_BUILD)/equiv.key: $(INK_ECO_BUILD)/final.v $(INK_BUILD)/synth.v $(INK_RELEASE_RTL) tools/equivalence.sh tools/tools.mk flow/common/asap7.tcl FORCE
	$(update_key)
$(INK_ECO_BUILD)/masks.key: $(INK_BUILD)/final.gds $(INK_ECO_BUILD)/final.gds scripts/gds_layers.py FORCE
	$(update_key)

define ink_eco_stage
	@mkdir -p $(INK_ECO_BUILD)/logs $(INK_ECO_BUILD)/reports
	rm -f $@
	BUILD_DIR=$(INK_ECO_BUILD) BASE_DIR=$(INK_BUILD) \
	  $(call run_layout,flow/mpa_ink/$(1).tcl,$(INK_ECO_BUILD)/logs/$(1).log) \
	  > /dev/null 2>&1 || { tail -30 $(INK_ECO_BUILD)/logs/$(1).log; rm -f $@; exit 1; }
	@$(call check_layout_log,$(INK_ECO_BUILD)/logs/$(1).log) || { rm -f $@; exit 1; }
endef

# CONNECTIONS
# Spare inputs cut from their ties and joined, timed on placement estimates,
# and the touched nets stripped of their wires.
$(INK_ECO_BUILD)/patched.def: $(INK_ECO_BUILD)/patch.key
	$(call ink_eco_stage,eco)
	@grep -E '^eco' $(INK_ECO_BUILD)/logs/eco.log
$(INK_ECO_BUILD)/patched.odb $(INK_ECO_BUILD)/touched_nets.txt: $(INK_ECO_BUILD)/patched.def

# ROUTING
# The touched nets alone, every other net held, then spliced into the patched
# layout.
$(INK_ECO_BUILD)/eco.def: $(INK_ECO_BUILD)/route.key
	$(call ink_eco_stage,eco_route)
	@grep -E '^eco route|DRT-0199' $(INK_ECO_BUILD)/logs/eco_route.log | tail -2
	python3 scripts/def_splice.py --target $(INK_ECO_BUILD)/patched.def \
	  --routes $(INK_ECO_BUILD)/scratch.def --nets $(INK_ECO_BUILD)/touched_nets.txt --out $@.new
	mv $@.new $@

# FINAL LAYOUT
$(INK_ECO_BUILD)/final.def: $(INK_ECO_BUILD)/final.key
	$(call ink_eco_stage,eco_finish)
	@grep -E '^slack|^eco routing|^standard cells|^Vt mix' $(INK_ECO_BUILD)/logs/eco_finish.log
$(INK_ECO_BUILD)/final.v $(INK_ECO_BUILD)/final.spef $(INK_ECO_BUILD)/final.odb: $(INK_ECO_BUILD)/final.def

$(INK_ECO_BUILD)/final.gds: $(INK_ECO_BUILD)/gds.key
	rm -f $@
	$(PYTHON_EXE) flow/common/gds.py --def $(INK_ECO_BUILD)/final.def --out $@ \
	  --macros "$(INK_MACROS)" --empty 'fake.*' > $(INK_ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(INK_ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# MASKS
# The layers on which the base and ECO GDS differ: exactly the mask set of
# the revision, or the step fails.
$(INK_ECO_BUILD)/masks.txt: $(INK_ECO_BUILD)/masks.key
	$(PYTHON_EXE) scripts/gds_layers.py $(INK_BUILD)/final.gds $(INK_ECO_BUILD)/final.gds \
	  --expect "$(INK_ECO_MASKS)" > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -2 $@

# RELEASE 1.3 RTL
# Synthesised again for sign-off's equivalence check, which compares the
# ECO'd netlist with it.
$(INK_ECO_BUILD)/resynth/synth.v: $(INK_ECO_BUILD)/resynth.key
	@mkdir -p $(INK_ECO_BUILD)/resynth/logs
	printf '%s\n' $(INK_RELEASE_RTL) > $(INK_ECO_BUILD)/resynth/files.txt
	$(call run_synthesis,mpa_ink,$(INK_ECO_BUILD)/resynth/files.txt,$(INK_SDC),$(INK_ECO_BUILD)/resynth,$(INK_MACROS)) \
	  > $(INK_ECO_BUILD)/resynth/logs/synth.log 2>&1 || { tail -20 $(INK_ECO_BUILD)/resynth/logs/synth.log; exit 1; }
	@$(call synthesis_summary,$(INK_ECO_BUILD)/resynth/logs/synth.log)

# EQUIVALENCE
# The ECO'd netlist against the RTL in rtl/, guided by the base's synthesis
# stages, whose names the netlist keeps. The line register is a spare flop
# with its reset in gates, which the check relates to the RTL only from a
# reset, so both start from four cycles of rst_n low.
$(INK_ECO_BUILD)/equiv/passed: $(INK_ECO_BUILD)/equiv.key
	@mkdir -p $(INK_ECO_BUILD)/logs
	rm -f $@
	EQUIV_RESET=rst_n=0 EQUIV_RESET_CYCLES=4 EQUIV_BUDGET_S=1800 \
	  $(call run_equivalence,mpa_ink,$(INK_ECO_BUILD)/final.v,$(INK_BUILD)/stages,$(INK_ECO_BUILD)/equiv,$(INK_MACROS),$(INK_RELEASE_RTL)) \
	  > $(INK_ECO_BUILD)/logs/equiv.log 2>&1 || { tail -5 $(INK_ECO_BUILD)/logs/equiv.log; exit 1; }
	@tail -1 $(INK_ECO_BUILD)/logs/equiv.log
	@touch $@

# PICTURE
# The used spare cells and the routed nets of the ECO, for the integration notes.
ink-eco-picture: $(INK_ECO_BUILD)/final.def $(INK_ECO_BUILD)/touched_nets.txt flow/mpa_ink/eco_picture.tcl
	BUILD_DIR=$(INK_ECO_BUILD) IMAGE=doc/images/mpa_ink_eco.png \
	  $(call run_gui_picture,flow/mpa_ink/eco_picture.tcl) > $(INK_ECO_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(INK_ECO_BUILD)/logs/picture.log; exit 1; }
	@grep '^eco picture' $(INK_ECO_BUILD)/logs/picture.log
