# PARTITION mpa_ink
INK_BUILD ?= build/mpa_ink
INK_DESIGN := designs/mpa_ink.json
INK_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(INK_DESIGN))
INK_SDC := constraints/mpa_ink.sdc
INK_MACROS := fakeram_256x64 fakeregfile_64x64
INK_COMMON := tools/tools.mk flow/common/asap7.tcl flow/common/stage.tcl flow/mpa_ink/setup.tcl $(INK_SDC)

.PHONY: ink ink-ci ink-early ink-synth ink-floorplan ink-pdn ink-scan ink-place ink-clock ink-eco ink-picture ink-equiv ink-clean

ink: ink-place ink-picture
ink-synth: $(INK_BUILD)/synth.v
ink-floorplan: $(INK_BUILD)/floorplan.def
ink-pdn: $(INK_BUILD)/pdn.def
ink-scan: $(INK_BUILD)/scan.def
ink-place: $(INK_BUILD)/place.def
ink-clock: $(INK_BUILD)/clock.def
ink-eco: $(INK_BUILD)/eco.def
ink-picture: $(INK_BUILD)/place.png
ink-equiv: $(INK_BUILD)/equiv/passed
ink-ci: ink-place ink-equiv
ink-early: ink-place
	signoff run signoff/mpa_ink.toml --early $(INK_BUILD)/place.def
ink-clean:
	rm -rf $(INK_BUILD)

# STAGE KEYS
# Each stage runs again only when the content of one of its inputs changes.
$(INK_BUILD)/synth.key: $(INK_RTL) $(INK_DESIGN) $(INK_SDC) tools/synth.tcl tools/tools.mk flow/common/asap7.tcl FORCE
	$(update_key)
$(INK_BUILD)/floorplan.key: $(INK_BUILD)/synth.v flow/mpa_ink/floorplan.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/pdn.key: $(INK_BUILD)/floorplan.def flow/mpa_ink/pdn.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/scan.key: $(INK_BUILD)/pdn.def flow/mpa_ink/scan.tcl flow/common/scan_swap.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/place.key: $(INK_BUILD)/scan.def flow/mpa_ink/place.tcl flow/common/scan_stitch.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/clock.key: $(INK_BUILD)/place.def flow/mpa_ink/clock.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/eco.key: $(INK_BUILD)/clock.def flow/mpa_ink/eco.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/picture.key: $(INK_BUILD)/place.def flow/common/picture.tcl FORCE
	$(update_key)
$(INK_BUILD)/equiv.key: $(INK_BUILD)/place.v $(INK_RTL) tools/equivalence.sh tools/tools.mk FORCE
	$(update_key)

# SYNTHESIS
$(INK_BUILD)/synth.v: $(INK_BUILD)/synth.key
	@mkdir -p $(INK_BUILD)/logs
	printf '%s\n' $(INK_RTL) > $(INK_BUILD)/files.txt
	$(call run_synthesis,mpa_ink,$(INK_BUILD)/files.txt,$(INK_SDC),$(INK_BUILD),$(INK_MACROS)) \
	  > $(INK_BUILD)/logs/synth.log 2>&1 || { tail -20 $(INK_BUILD)/logs/synth.log; exit 1; }
	@$(call synthesis_summary,$(INK_BUILD)/logs/synth.log)

# LAYOUT STAGES
$(INK_BUILD)/floorplan.def: $(INK_BUILD)/floorplan.key
	$(call ink_layout_stage,floorplan)
$(INK_BUILD)/pdn.def: $(INK_BUILD)/pdn.key
	$(call ink_layout_stage,pdn)
$(INK_BUILD)/scan.def: $(INK_BUILD)/scan.key
	$(call ink_layout_stage,scan)
$(INK_BUILD)/place.def: $(INK_BUILD)/place.key
	$(call ink_layout_stage,place)
	@sed -n '/^tns max/,/^$$/p;/^Vt mix/p;/^standard cells/p' $(INK_BUILD)/logs/place.log

$(INK_BUILD)/clock.def: $(INK_BUILD)/clock.key
	$(call ink_layout_stage,clock)
$(INK_BUILD)/eco.def: $(INK_BUILD)/eco.key
	$(call ink_layout_stage,eco)

define ink_layout_stage
	@mkdir -p $(INK_BUILD)/logs
	rm -f $@
	BUILD_DIR=$(INK_BUILD) $(call run_layout,flow/mpa_ink/$(1).tcl,$(INK_BUILD)/logs/$(1).log) \
	  > /dev/null 2>&1 || { tail -30 $(INK_BUILD)/logs/$(1).log; rm -f $@; exit 1; }
	@$(call check_layout_log,$(INK_BUILD)/logs/$(1).log) || { rm -f $@; exit 1; }
endef

# PICTURE
$(INK_BUILD)/place.png: $(INK_BUILD)/picture.key
	DEF=$(INK_BUILD)/place.def IMAGE=$@ MACROS="$(INK_MACROS)" \
	  $(call run_picture,flow/common/picture.tcl) > $(INK_BUILD)/logs/picture.log 2>&1

# EQUIVALENCE
# The placed netlist, scan and repair buffers included, against the RTL.
$(INK_BUILD)/place.v: $(INK_BUILD)/place.def

$(INK_BUILD)/equiv/passed: $(INK_BUILD)/equiv.key
	@mkdir -p $(INK_BUILD)/logs
	rm -f $@
	$(call run_equivalence,mpa_ink,$(INK_BUILD)/place.v,$(INK_BUILD)/stages,$(INK_BUILD)/equiv,$(INK_MACROS),$(INK_RTL)) \
	  > $(INK_BUILD)/logs/equiv.log 2>&1 || { tail -5 $(INK_BUILD)/logs/equiv.log; exit 1; }
	@tail -1 $(INK_BUILD)/logs/equiv.log
	@touch $@
