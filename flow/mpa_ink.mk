# PARTITION mpa_ink
INK_BUILD ?= build/mpa_ink
INK_DESIGN := designs/mpa_ink.json
INK_DESIGN_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(INK_DESIGN))

INK_RTL ?= $(INK_DESIGN_RTL)

INK_SDC := constraints/mpa_ink.sdc
# The constraints take the functional periods from the top's design description.
CLOCK_PERIODS := constraints/clock_periods.tcl designs/mpa_top.json
INK_MACROS := fakeram_256x64 fakeregfile_64x64
INK_VIEWS := $(INK_BUILD)/views
PYTHON_EXE ?= python3
INK_VIEW_CORNERS := SS TT FF
INK_COMMON := tools/tools.mk tools/layout.tcl flow/common/asap7.tcl flow/common/stage.tcl flow/mpa_ink/setup.tcl $(INK_SDC) $(CLOCK_PERIODS)

.PHONY: ink ink-ci ink-early ink-synth ink-floorplan ink-pdn ink-scan ink-place ink-clock ink-route ink-final ink-gds ink-views ink-picture ink-final-picture ink-equiv ink-signoff ink-clean

ink: ink-place ink-picture
ink-synth: $(INK_BUILD)/synth.v
ink-floorplan: $(INK_BUILD)/floorplan.def
ink-pdn: $(INK_BUILD)/pdn.def
ink-scan: $(INK_BUILD)/scan.def
ink-place: $(INK_BUILD)/place.def
ink-clock: $(INK_BUILD)/clock.def
ink-route: $(INK_BUILD)/route.def
ink-final: $(INK_BUILD)/final.def
ink-gds: $(INK_BUILD)/final.gds
ink-views: $(INK_VIEWS)/mpa_ink.lef $(INK_VIEWS)/mpa_ink.gds
ink-picture: $(INK_BUILD)/place.png
ink-final-picture: $(INK_BUILD)/final.png
ink-equiv: $(INK_BUILD)/equiv/passed
ink-ci: ink-place ink-equiv
ink-early: ink-place
	signoff run signoff/mpa_ink.toml --early $(INK_BUILD)/place.def
ink-signoff: ink-gds
	signoff run signoff/mpa_ink.toml
ink-clean:
	rm -rf $(INK_BUILD)

# STAGE KEYS
# Each stage runs again only when the content of one of its inputs changes.
$(INK_BUILD)/synth.key: $(INK_RTL) $(INK_DESIGN) $(INK_SDC) $(CLOCK_PERIODS) tools/synth.tcl tools/tools.mk flow/common/asap7.tcl FORCE
	$(update_key)
$(INK_BUILD)/floorplan.key: $(INK_BUILD)/synth.v flow/mpa_ink/floorplan.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/pdn.key: $(INK_BUILD)/floorplan.def flow/mpa_ink/pdn.tcl archive/release-1.3/mpa_ink_interface.def $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/scan.key: $(INK_BUILD)/pdn.def flow/mpa_ink/scan.tcl flow/common/scan_swap.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/place.key: $(INK_BUILD)/scan.def flow/mpa_ink/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/clock.key: $(INK_BUILD)/place.def flow/mpa_ink/clock.tcl flow/common/scan_restitch.tcl flow/common/scan_stitch.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/groute.key: $(INK_BUILD)/clock.def flow/mpa_ink/groute.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/hold.key: $(INK_BUILD)/groute.def flow/mpa_ink/hold.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/route.key: $(INK_BUILD)/hold.def flow/mpa_ink/route.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/final.key: $(INK_BUILD)/route.def flow/mpa_ink/finish.tcl flow/common/finish.tcl $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/gds.key: $(INK_BUILD)/final.def flow/common/gds.py flow/common/asap7.tcl FORCE
	$(update_key)
$(INK_BUILD)/views.key: $(INK_BUILD)/final.def flow/mpa_ink/views.tcl flow/common/abstract_outline.py $(INK_COMMON) FORCE
	$(update_key)
$(INK_BUILD)/picture.key: $(INK_BUILD)/place.def flow/common/picture.tcl flow/common/asap7.tcl FORCE
	$(update_key)
$(INK_BUILD)/final_picture.key: $(INK_BUILD)/final.def flow/common/picture.tcl flow/common/asap7.tcl FORCE
	$(update_key)
$(INK_BUILD)/equiv.key: $(INK_BUILD)/place.v $(INK_RTL) tools/equivalence.sh tools/tools.mk flow/common/asap7.tcl FORCE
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
$(INK_BUILD)/groute.def: $(INK_BUILD)/groute.key
	$(call ink_layout_stage,groute)
$(INK_BUILD)/hold.def: $(INK_BUILD)/hold.key
	$(call ink_layout_stage,hold)
$(INK_BUILD)/route.def: $(INK_BUILD)/route.key
	$(call ink_layout_stage,route)
	@grep -E '^slack|Total +[0-9]|violations' $(INK_BUILD)/logs/route.log | tail -12
$(INK_BUILD)/final.def: $(INK_BUILD)/final.key
	$(call ink_layout_stage,finish)
	@grep -E '^slack|^standard cells|^Vt mix' $(INK_BUILD)/logs/finish.log
$(INK_BUILD)/final.v $(INK_BUILD)/final.spef: $(INK_BUILD)/final.def

# GDS
# The kit's cells are merged into the routed layout. The SRAMs have no layout
# in the kit and stay empty cells, which sign-off takes as black boxes.
$(INK_BUILD)/final.gds: $(INK_BUILD)/gds.key
	rm -f $@
	$(PYTHON_EXE) flow/common/gds.py --def $(INK_BUILD)/final.def --out $@ \
	  --macros "$(INK_MACROS)" --empty 'fake.*' > $(INK_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(INK_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# VIEWS FOR THE TOP
# Liberty at each corner, each in a session of its own and from constraints
# without the driving cell, which the model would count into every arc.
# The abstract's obstructions are cut back to the outline at once, because
# the top's router finds no way into an edge pin that they overhang.
define ink_views
	@mkdir -p $(1)/views $(1)/logs
	rm -f $@
	grep -v set_driving_cell $(INK_SDC) > $(1)/views/mpa_ink.sdc
	cp constraints/clock_periods.tcl $(1)/views/
	for corner in $(INK_VIEW_CORNERS); do \
	  CORNER=$$corner BUILD_DIR=$(1) \
	    $(call run_layout,flow/mpa_ink/views.tcl,$(1)/logs/views_$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(1)/logs/views_$$corner.log; exit 1; }; \
	done
	python3 flow/common/abstract_outline.py $@
	cp $(1)/final.v $(1)/views/mpa_ink.v
	cp $(1)/final.spef $(1)/views/mpa_ink.spef
	test -s $@
endef

$(INK_VIEWS)/mpa_ink.lef: $(INK_BUILD)/views.key
	$(call ink_views,$(INK_BUILD))
$(foreach corner,$(INK_VIEW_CORNERS),$(INK_VIEWS)/mpa_ink_$(corner).lib): $(INK_VIEWS)/mpa_ink.lef ;
$(INK_VIEWS)/mpa_ink.gds: $(INK_BUILD)/final.gds
	@mkdir -p $(INK_VIEWS)
	cp $< $@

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
$(INK_BUILD)/final.png: $(INK_BUILD)/final_picture.key
	DEF=$(INK_BUILD)/final.def IMAGE=$@ MACROS="$(INK_MACROS)" \
	  $(call run_picture,flow/common/picture.tcl) > $(INK_BUILD)/logs/final_picture.log 2>&1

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

# INPUT ARRIVALS FROM THE TOP
# Flat timing of both levels in each mode at FF and SS, one corner a session:
# the earliest arrival at each partition input over all copies, against the
# partition's own reference register, and the hold cells behind each input.
# The partition repairs hold at both corners, so both bound its input minimum,
# and every arrival is held to the minimum that the partition's constraints set
# at its corner. ARRIVAL_INK_BUILD and TOP_BUILD may name another build's
# layouts, which are only read.
TOP_BUILD ?= build/mpa_top
ARRIVAL_INK_BUILD ?= $(INK_BUILD)
ARRIVAL_DIR ?= build/input_arrival
ARRIVAL_RUNS := func_FF func_SS shift_FF shift_SS
.PHONY: ink-input-arrival
ink-input-arrival: scripts/input_arrival.tcl scripts/input_budgets.py
	@mkdir -p $(ARRIVAL_DIR)
	for run in $(ARRIVAL_RUNS); do \
	  FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} TOP_BUILD=$(TOP_BUILD) INK_BUILD=$(ARRIVAL_INK_BUILD) \
	    ARRIVAL_TABLE=$(ARRIVAL_DIR)/$$run.tsv \
	    $(call run_layout,scripts/input_arrival.tcl,$(ARRIVAL_DIR)/$$run.log) > /dev/null 2>&1 \
	    || { tail -20 $(ARRIVAL_DIR)/$$run.log; exit 1; }; \
	  $(call check_layout_log,$(ARRIVAL_DIR)/$$run.log) || exit 1; \
	done
	@grep -h '^arrival' $(foreach run,$(ARRIVAL_RUNS),$(ARRIVAL_DIR)/$(run).log)
	python3 scripts/input_budgets.py --sdc $(INK_SDC) $(foreach run,$(ARRIVAL_RUNS),$(ARRIVAL_DIR)/$(run).tsv) \
	  > $(ARRIVAL_DIR)/summary.txt 2>&1; status=$$?; cat $(ARRIVAL_DIR)/summary.txt; exit $$status

# README PICTURE
# The routed partition, drawn at 0.25 um a pixel for the README.
.PHONY: ink-readme-picture
ink-readme-picture: $(INK_BUILD)/final.def flow/common/picture.tcl
	DEF=$(INK_BUILD)/final.def IMAGE=doc/images/mpa_ink.png MACROS="$(INK_MACROS)" RESOLUTION=0.25 \
	  $(call run_picture,flow/common/picture.tcl) > $(INK_BUILD)/logs/picture_readme.log 2>&1

# ECO VIEWS
# The partition's views written from the ECO's routed layout in build/mpa_ink_eco, as
# the base's are from its own. The merged GDS, flat timing, the hand-off and the top's
# sign-off read them. The top's layout keeps the base views, so its database stays the base's.
INK_ECO_BUILD ?= build/mpa_ink_eco
INK_ECO_VIEWS := $(INK_ECO_BUILD)/views
INK_ECO_FINAL := $(addprefix $(INK_ECO_BUILD)/final.,def odb v spef)

.PHONY: ink-eco-views ink-eco-compare
ink-eco-views: $(INK_ECO_VIEWS)/mpa_ink.lef $(INK_ECO_VIEWS)/mpa_ink.gds ink-eco-compare

# A make call that names the ECO's folder as INK_BUILD gets these from the rules above.
ifneq ($(INK_ECO_BUILD),$(INK_BUILD))
$(INK_ECO_BUILD)/views.key: $(INK_ECO_FINAL) flow/mpa_ink/views.tcl flow/common/abstract_outline.py $(INK_COMMON) FORCE
	$(update_key)
$(INK_ECO_VIEWS)/mpa_ink.lef: $(INK_ECO_BUILD)/views.key
	$(call ink_views,$(INK_ECO_BUILD))
$(foreach corner,$(INK_VIEW_CORNERS),$(INK_ECO_VIEWS)/mpa_ink_$(corner).lib): $(INK_ECO_VIEWS)/mpa_ink.lef ;
$(INK_ECO_VIEWS)/mpa_ink.gds: $(INK_ECO_BUILD)/final.gds
	@mkdir -p $(INK_ECO_VIEWS)
	cp $< $@
endif

# Every pin and arc of the ECO's Liberty views that differs from the base's, a table
# for each corner in the views folder. A difference is stated, not judged.
ink-eco-compare: $(foreach corner,$(INK_VIEW_CORNERS),$(INK_VIEWS)/mpa_ink_$(corner).lib $(INK_ECO_VIEWS)/mpa_ink_$(corner).lib) \
  scripts/lib_compare.py
	python3 scripts/lib_compare.py --base $(INK_VIEWS) --eco $(INK_ECO_VIEWS) --out $(INK_ECO_VIEWS) \
	  --corners $(INK_VIEW_CORNERS)

# PATH CLASSES
# Worst setup slack at SS of each path class of a saved stage (INK_STAGE).
INK_STAGE ?= place
.PHONY: ink-path-classes
ink-path-classes: scripts/path_classes.tcl
	STAGE=$(INK_STAGE) BUILD_DIR=$(INK_BUILD) \
	  $(call run_layout,scripts/path_classes.tcl,$(INK_BUILD)/logs/classes_$(INK_STAGE).log) > /dev/null 2>&1 \
	  || { tail -20 $(INK_BUILD)/logs/classes_$(INK_STAGE).log; exit 1; }
	@grep -E '^(paths|class)' $(INK_BUILD)/logs/classes_$(INK_STAGE).log
