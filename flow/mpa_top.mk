# TOP mpa_top
include tools/mpa_top.mk

TOP_BUILD ?= build/mpa_top
TOP_DESIGN := designs/mpa_top.json
TOP_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_LAYOUT_RTL ?= $(TOP_RTL)
TOP_SDC := constraints/mpa_top.sdc

# OUTLINE
# The L's floorplan and bump plan unless a derivative names its own (flow/mpa_wide.mk).
TOP_FLOORPLAN ?= flow/mpa_top/floorplan.tcl
TOP_BUMP_OPTIONS ?=
TOP_BUMPS_COMMITTED ?= signoff/mpa_top.bumps.toml
TOP_README_IMAGE ?= doc/images/mpa_top.png
TOP_SIGNOFF_CONFIG ?= signoff/mpa_top.toml
TOP_SETTINGS ?=

# LAYOUT FOLDER
# Every layout stage of the top writes into the top's build folder.
TOP_BASE := $(TOP_BUILD)

# Partition views from the partition's own flow
TOP_VIEWS ?= $(INK_VIEWS)
TOP_ABSTRACT := $(TOP_VIEWS)/mpa_ink.lef
TOP_PARTITION := INK_LEF=$(TOP_ABSTRACT) INK_LIB=$(TOP_VIEWS)/mpa_ink_SS.lib
TOP_COMMON := tools/tools.mk tools/mpa_top.mk tools/layout.tcl flow/common/asap7.tcl flow/common/stage.tcl \
  flow/mpa_top/setup.tcl $(TOP_SETTINGS) $(TOP_SDC) $(CLOCK_PERIODS) $(TOP_ABSTRACT) $(TOP_VIEWS)/mpa_ink_SS.lib

.PHONY: top-flat top top-views top-synth top-floorplan top-pdn top-scan top-place top-clock top-route top-base \
  top-final top-gds top-signoff top-picture top-clean

top: top-place top-picture
top-views: $(TOP_BUILD)/views/mpa_top.lef
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BASE)/floorplan.def
top-pdn: $(TOP_BASE)/pdn.def
top-scan: $(TOP_BASE)/scan.def
top-place: $(TOP_BASE)/place.def
top-clock: $(TOP_BASE)/clock.def
top-route: $(TOP_BASE)/route.def
top-base: $(TOP_BASE)/final.def
top-final: $(TOP_BUILD)/final.def
top-gds: $(TOP_BUILD)/final.gds $(TOP_BUILD)/bumps.toml
top-signoff: top-gds
	signoff run $(TOP_SIGNOFF_CONFIG)
top-picture: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/congestion.png
top-clean:
	rm -rf $(TOP_BUILD)

# STAGE KEYS
# Each stage runs again only when the content of one of its inputs changes.
TOP_SYNTH_INPUTS := $(TOP_DESIGN) $(TOP_SDC) $(CLOCK_PERIODS) $(TOP_VIEWS)/mpa_ink_SS.lib tools/mpa_top_synth.tcl tools/mpa_top.mk flow/common/asap7.tcl
$(TOP_BUILD)/synth.key: $(TOP_LAYOUT_RTL) $(TOP_SYNTH_INPUTS) FORCE
	$(update_key)
$(TOP_BASE)/floorplan.key: $(TOP_BASE)/synth.v $(TOP_FLOORPLAN) flow/common/edge_pins.tcl $(TOP_COMMON) FORCE
	$(update_key)
$(TOP_BASE)/pdn.key: $(TOP_BASE)/floorplan.def flow/mpa_top/pdn.tcl $(TOP_COMMON) FORCE
	$(update_key)
$(TOP_BASE)/scan.key: $(TOP_BASE)/pdn.def flow/mpa_top/scan.tcl flow/common/scan_swap.tcl $(TOP_BUILD)/files.txt $(TOP_LAYOUT_RTL) $(TOP_COMMON) FORCE
	$(update_key)
$(TOP_BASE)/place.key: $(TOP_BASE)/scan.def flow/mpa_top/place.tcl flow/mpa_top/spares.tcl flow/mpa_top/fanout.tcl flow/mpa_top/scan_chains.tcl flow/common/scan_stitch.tcl $(TOP_COMMON) FORCE
	$(update_key)
$(TOP_BASE)/clock.key: $(TOP_BASE)/place.def flow/mpa_top/clock.tcl $(TOP_COMMON) $(TOP_VIEWS)/mpa_ink_FF.lib FORCE
	$(update_key)
$(TOP_BASE)/repair.key: $(TOP_BASE)/clock.def flow/mpa_top/repair.tcl $(TOP_COMMON) FORCE
	$(update_key)
$(TOP_BASE)/route.key: $(TOP_BASE)/repair.def flow/mpa_top/route.tcl $(TOP_COMMON) $(TOP_VIEWS)/mpa_ink_FF.lib FORCE
	$(update_key)
$(TOP_BASE)/final.key: $(TOP_BASE)/route.def flow/mpa_top/finish.tcl flow/common/finish.tcl $(TOP_COMMON) $(TOP_VIEWS)/mpa_ink_FF.lib FORCE
	$(update_key)
$(TOP_BUILD)/gds.key: $(TOP_BUILD)/final.def $(TOP_ABSTRACT) $(TOP_VIEWS)/mpa_ink.gds flow/common/gds.py FORCE
	$(update_key)
$(TOP_BUILD)/views.key: $(TOP_BUILD)/final.def flow/mpa_top/views.tcl flow/common/abstract_outline.py $(TOP_COMMON) \
  $(TOP_VIEWS)/mpa_ink_TT.lib $(TOP_VIEWS)/mpa_ink_FF.lib FORCE
	$(update_key)
$(TOP_BUILD)/picture.key: $(TOP_BASE)/pdn.def $(TOP_BASE)/groute.def flow/mpa_top/picture.tcl flow/common/asap7.tcl $(TOP_ABSTRACT) FORCE
	$(update_key)

# SYNTHESIS
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	@mkdir -p $(TOP_BUILD)/logs
	printf '%s\n' $(TOP_LAYOUT_RTL) > $(TOP_BUILD)/files.txt
	$(call run_top_synthesis,$(TOP_BUILD)/files.txt,$(TOP_SDC),$(TOP_BUILD),$(TOP_VIEWS)/mpa_ink_SS.lib) \
	  > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@$(call synthesis_summary,$(TOP_BUILD)/logs/synth.log)
$(TOP_BUILD)/files.txt: $(TOP_BUILD)/synth.v ;

# LAYOUT STAGES
$(TOP_BASE)/floorplan.def: $(TOP_BASE)/floorplan.key
	$(call top_stage,floorplan,$(TOP_FLOORPLAN))
$(TOP_BASE)/pdn.def: $(TOP_BASE)/pdn.key
	$(call top_stage,pdn)
	@grep -E '^grid:' $(TOP_BASE)/logs/pdn.log
$(TOP_BASE)/scan.def: $(TOP_BASE)/scan.key
	$(call top_stage,scan)
	@grep -E '^scan:' $(TOP_BASE)/logs/scan.log
$(TOP_BASE)/place.def: $(TOP_BASE)/place.key
	$(call top_stage,place)
	@grep -E '^(tns|wns|worst slack) |^Vt mix|^standard cells' $(TOP_BASE)/logs/place.log
	@grep -E '^scan:' $(TOP_BASE)/logs/place.log
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_BASE)/logs/place.log

$(TOP_BASE)/clock.def: $(TOP_BASE)/clock.key
	$(call top_stage,clock)
	@grep -E '^(clock|slack|Vt mix|standard cells)' $(TOP_BASE)/logs/clock.log
$(TOP_BASE)/repair.def: $(TOP_BASE)/repair.key
	$(call top_stage,repair)
	@grep -E '^slack' $(TOP_BASE)/logs/repair.log
$(TOP_BASE)/route.def: $(TOP_BASE)/route.key
	$(call top_stage,route)
	@grep -E '^slack|^Total +[0-9]|violations' $(TOP_BASE)/logs/route.log | tail -12
$(TOP_BASE)/final.def: $(TOP_BASE)/final.key
	$(call top_stage,finish)
	@grep -E '^slack|^standard cells|^Vt mix' $(TOP_BASE)/logs/finish.log
$(TOP_BASE)/final.v $(TOP_BASE)/final.spef $(TOP_BASE)/final.odb: $(TOP_BASE)/final.def

# ECO
# A later change keeps this layout, its RTL and its scripts. The change's RTL patches in eco/
# are applied to a copy of the sources, which is synthesised, and the changed registers' cones
# from that netlist go into the routed top. The patch is computed by simulation of both
# netlists at the typical corner's cell functions, and the patched netlist is compared with
# the new one again before the layout is saved. Release 1.1 was made this way.
ASAP7_LIB_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
TOP_ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,SIMPLE AO OA,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
TOP_ECO_LEF := $(TOP_ABSTRACT) $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef
TOP_ECO_BUILD ?= build/mpa_top_eco
TOP_ECO := $(TOP_ECO_BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
TOP_ECO_RTL := $(addprefix $(TOP_ECO_BUILD)/src/,$(TOP_RTL))
eco_patch = python3 scripts/eco_patch.py --new $(TOP_ECO_BUILD)/synth.v --liberty $(TOP_ECO_LIBERTY) --lef $(TOP_ECO_LEF) \
  --hold scan_en test_mode --inserted 'scan_out*'

.PHONY: top-eco
top-eco: $(TOP_ECO_BUILD)/final.def

$(TOP_ECO_BUILD)/src.key: $(ECO_PATCHES) $(TOP_RTL) FORCE
	$(update_key)
$(TOP_ECO_BUILD)/files.txt: $(TOP_ECO_BUILD)/src.key
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/, nothing to apply"; exit 1; }
	rm -rf $(TOP_ECO_BUILD)/src
	mkdir -p $(TOP_ECO_BUILD)/src
	tar cf - $(TOP_RTL) | tar xf - -C $(TOP_ECO_BUILD)/src
	for patch in $(ECO_PATCHES); do patch -p1 -d $(TOP_ECO_BUILD)/src < $$patch || exit 1; done
	printf '%s\n' $(TOP_ECO_RTL) > $@
$(TOP_ECO_BUILD)/synth.key: $(TOP_ECO_BUILD)/files.txt $(TOP_SYNTH_INPUTS) FORCE
	$(update_key)
$(TOP_ECO_BUILD)/synth.v: $(TOP_ECO_BUILD)/synth.key
	@mkdir -p $(TOP_ECO_BUILD)/logs
	$(call run_top_synthesis,$(TOP_ECO_BUILD)/files.txt,$(TOP_SDC),$(TOP_ECO_BUILD),$(TOP_VIEWS)/mpa_ink_SS.lib) \
	  > $(TOP_ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(TOP_ECO_BUILD)/logs/synth.log; exit 1; }
	@$(call synthesis_summary,$(TOP_ECO_BUILD)/logs/synth.log)

$(TOP_ECO_BUILD)/eco.key: $(TOP_BUILD)/final.def $(TOP_ECO_BUILD)/synth.v scripts/eco_patch.py flow/mpa_top/eco.tcl \
  flow/common/finish.tcl $(TOP_COMMON) $(TOP_VIEWS)/mpa_ink_FF.lib FORCE
	$(update_key)

$(TOP_ECO_BUILD)/final.def: $(TOP_ECO_BUILD)/eco.key
	@mkdir -p $(TOP_ECO) $(TOP_ECO_BUILD)/logs
	rm -f $@
	$(eco_patch) --database $(TOP_BUILD)/final.v --invert INVx1_ASAP7_75t_R --prefix eco \
	  --tcl $(TOP_ECO)/patch.tcl --points $(TOP_ECO)/points.txt --report $(TOP_ECO)/patch.txt > $(TOP_ECO_BUILD)/logs/eco_patch.log
	@grep -E 'changed|copied|swept' $(TOP_ECO_BUILD)/logs/eco_patch.log
	MODE=flow BUILD_DIR=$(TOP_ECO_BUILD) BASE_DIR=$(TOP_BUILD) ECO_PATCH=$(TOP_ECO)/patch.tcl ECO_POINTS=$(TOP_ECO)/points.txt \
	  $(TOP_PARTITION) $(call run_layout,flow/mpa_top/eco.tcl,$(TOP_ECO_BUILD)/logs/eco.log) \
	  > /dev/null 2>&1 || { tail -30 $(TOP_ECO_BUILD)/logs/eco.log; rm -f $@; exit 1; }
	@$(call check_layout_log,$(TOP_ECO_BUILD)/logs/eco.log) || { rm -f $@; exit 1; }
	@grep -E '^eco: [0-9a-z ]*(added|moved|again)|^slack|^standard cells' $(TOP_ECO_BUILD)/logs/eco.log
	$(eco_patch) --database $(TOP_ECO_BUILD)/final.v --check > $(TOP_ECO_BUILD)/logs/eco_check.log || { cat $(TOP_ECO_BUILD)/logs/eco_check.log; rm -f $@; exit 1; }
	@tail -2 $(TOP_ECO_BUILD)/logs/eco_check.log
$(TOP_ECO_BUILD)/final.v $(TOP_ECO_BUILD)/final.spef $(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_BUILD)/final.def

# GDS
# The routed top with the kit's cells and the partition's own GDS merged in.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.key
	rm -f $@
	$(PYTHON_EXE) flow/common/gds.py --def $(TOP_BUILD)/final.def --out $@ \
	  --macros "fakeram_256x64 fakeregfile_64x64" --lef $(TOP_ABSTRACT) \
	  --gds $(TOP_VIEWS)/mpa_ink.gds --empty 'fake.*' > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# TOP WITH ECO PARTITIONS
# Release 1.3 changes the partition in metal alone and keeps the top's database, so the
# top with the ECO'd partitions is the base top's DEF with the ECO's views. The merged
# GDS, flat timing and the input arrivals go to build/mpa_top_eco; the top's layout
# stages never read the ECO's views. The cone-copy ECO below shares the folder and
# stops before it writes anything there while eco/ holds no patch.
.PHONY: top-eco-gds top-eco-flat top-eco-arrival
top-eco-gds: $(TOP_ECO_BUILD)/final.gds

$(TOP_ECO_BUILD)/gds.key: $(TOP_BUILD)/final.def $(INK_ECO_VIEWS)/mpa_ink.lef $(INK_ECO_VIEWS)/mpa_ink.gds flow/common/gds.py FORCE
	$(update_key)
$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/gds.key
	@mkdir -p $(TOP_ECO_BUILD)/logs
	rm -f $@
	$(PYTHON_EXE) flow/common/gds.py --def $(TOP_BUILD)/final.def --out $@ \
	  --macros "fakeram_256x64 fakeregfile_64x64" --lef $(INK_ECO_VIEWS)/mpa_ink.lef \
	  --gds $(INK_ECO_VIEWS)/mpa_ink.gds --empty 'fake.*' > $(TOP_ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }

top-eco-flat: $(TOP_BUILD)/final.def $(INK_ECO_FINAL)
	$(call flat_timing,$(INK_ECO_BUILD),$(TOP_ECO_BUILD)/logs)

# The arrival runs only read the layouts they are given, so the partition's build
# folder can be overridden for them alone.
top-eco-arrival: $(TOP_BUILD)/final.def $(INK_ECO_FINAL)
	$(MAKE) --no-print-directory ink-input-arrival ARRIVAL_INK_BUILD=$(INK_ECO_BUILD) TOP_BUILD=$(TOP_BUILD) \
	  ARRIVAL_DIR=$(TOP_ECO_BUILD)/input_arrival

# BUMP FEED POINTS
# Sign-off compares the committed list with this one, so the list follows the bump plan.
$(TOP_BUILD)/bumps.toml: flow/mpa_top/bumps.py FORCE
	@mkdir -p $(dir $@)
	python3 $< $(TOP_BUMP_OPTIONS) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/bumps.toml
	cp $< $(TOP_BUMPS_COMMITTED)

# VIEWS FOR THE CHIP
# As for the partition: Liberty at each corner in a session of its own, from the
# functional constraints without the driving cell. The abstract's obstructions
# end at the outline and leave the serializer's notch free.
# Arguments: the views folder, the partition's views folder, the folder for the logs.
TOP_VIEW_CORNERS := SS TT FF
define top_views
	@mkdir -p $(1) $(3)
	rm -f $@
	grep -v set_driving_cell $(TOP_SDC) > $(1)/mpa_top.sdc
	cp constraints/clock_periods.tcl $(1)/
	for corner in $(TOP_VIEW_CORNERS); do \
	  CORNER=$$corner MODE=func BUILD_DIR=$(TOP_BUILD) VIEWS_DIR=$(1) \
	  INK_LEF=$(2)/mpa_ink.lef INK_LIB=$(2)/mpa_ink_SS.lib \
	    $(call run_layout,flow/mpa_top/views.tcl,$(3)/views_$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(3)/views_$$corner.log; exit 1; }; \
	  $(call check_layout_log,$(3)/views_$$corner.log) || exit 1; \
	done
	python3 flow/common/abstract_outline.py $@ --def $(TOP_BUILD)/final.def
endef

$(TOP_BUILD)/views/mpa_top.lef: $(TOP_BUILD)/views.key
	$(call top_views,$(TOP_BUILD)/views,$(TOP_VIEWS),$(TOP_BUILD)/logs)
$(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/views/mpa_top_$(corner).lib): $(TOP_BUILD)/views/mpa_top.lef ;

# The same database with the ECO'd partitions' views, for the hand-off of release 1.3.
.PHONY: top-eco-views
top-eco-views: $(TOP_ECO_BUILD)/views/mpa_top.lef

$(TOP_ECO_BUILD)/views.key: $(TOP_BUILD)/final.def flow/mpa_top/views.tcl flow/common/abstract_outline.py $(TOP_COMMON) \
  $(INK_ECO_VIEWS)/mpa_ink.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(INK_ECO_VIEWS)/mpa_ink_$(corner).lib) FORCE
	$(update_key)
$(TOP_ECO_BUILD)/views/mpa_top.lef: $(TOP_ECO_BUILD)/views.key
	$(call top_views,$(TOP_ECO_BUILD)/views,$(INK_ECO_VIEWS),$(TOP_ECO_BUILD)/logs)
$(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_ECO_BUILD)/views/mpa_top_$(corner).lib): $(TOP_ECO_BUILD)/views/mpa_top.lef ;

# FLAT TIMING
# Both levels' final netlists and parasitics as one design, in each mode at SS and FF,
# one corner a session. The summary lines hold setup, hold and the flops' clock skew.
# Arguments: the partition's build folder, the folder for the logs.
TOP_FLAT_RUNS := func_SS func_FF shift_SS shift_FF
define flat_timing
	@mkdir -p $(2)
	for run in $(TOP_FLAT_RUNS); do \
	  FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} TOP_BUILD=$(TOP_BUILD) INK_BUILD=$(1) \
	    $(call run_layout,flow/mpa_top/flat_timing.tcl,$(2)/flat_$$run.log) > /dev/null 2>&1 \
	    || { tail -20 $(2)/flat_$$run.log; exit 1; }; \
	done
	@grep -h '^flat' $(foreach run,$(TOP_FLAT_RUNS),$(2)/flat_$(run).log)
endef

top-flat: $(TOP_BUILD)/final.def $(INK_BUILD)/final.def
	$(call flat_timing,$(INK_BUILD),$(TOP_BUILD)/logs)

# MODEL AGAINST FLAT TIMING
# The top's slow-corner model timed alone, by the same port groups as flat timing, and each
# group's slack set against the flat figure. A flat log of make top-flat is reused while it
# is newer than both layouts and the scripts.
TOP_FLAT_LOG := $(TOP_BUILD)/logs/flat_func_SS.log
$(TOP_FLAT_LOG): $(TOP_BUILD)/final.def $(INK_BUILD)/final.def flow/mpa_top/flat_timing.tcl \
  flow/mpa_top/port_groups.tcl $(TOP_SDC)
	@mkdir -p $(dir $@)
	FLAT_MODE=func FLAT_CORNER=SS TOP_BUILD=$(TOP_BUILD) INK_BUILD=$(INK_BUILD) \
	  $(call run_layout,flow/mpa_top/flat_timing.tcl,$@) > /dev/null 2>&1 || { tail -20 $@; exit 1; }

.PHONY: model-check
model-check: $(TOP_FLAT_LOG) $(TOP_BUILD)/views/mpa_top_SS.lib flow/mpa_top/model_timing.tcl \
  flow/mpa_top/port_groups.tcl scripts/model_compare.py
	@mkdir -p $(TOP_BUILD)/model
	grep -v get_cells $(TOP_SDC) > $(TOP_BUILD)/model/mpa_top.sdc
	cp constraints/clock_periods.tcl $(TOP_BUILD)/model/
	BUILD_DIR=$(TOP_BUILD) FLAT_LOG=$(TOP_FLAT_LOG) \
	  $(call run_layout,flow/mpa_top/model_timing.tcl,$(TOP_BUILD)/logs/model_SS.log) > /dev/null 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/model_SS.log; exit 1; }
	@$(call check_layout_log,$(TOP_BUILD)/logs/model_SS.log)
	python3 scripts/model_compare.py $(TOP_FLAT_LOG) $(TOP_BUILD)/logs/model_SS.log

# PARTITION MODEL DERATE
# The worst path out of a partition in the top's timing with the partition's views, setup
# at SS and hold at FF, and the same stretch in flat timing. The views leave the 5 % derate
# out of their clock-to-output arcs and the top's constraints put it in, so the two must
# agree. DERATE_PIN_SS or DERATE_PIN_FF names a partition output (u_ink4/cov_value[2]) in
# place of the worst path's. The layouts and views are only read.
DERATE_DIR ?= $(TOP_BUILD)/model_derate
DERATE_VIEWS ?= $(TOP_VIEWS)
DERATE_TOP_SPEF ?= $(TOP_BUILD)/final.spef
DERATE_PIN_SS ?=
DERATE_PIN_FF ?=

define derate_views
	DERATE_VIEW=model DERATE_CORNER=$(1) DERATE_PIN='$(DERATE_PIN_$(1))' TOP_BUILD=$(TOP_BUILD) \
	  TOP_SPEF=$(DERATE_TOP_SPEF) INK_LEF=$(DERATE_VIEWS)/mpa_ink.lef INK_LIB=$(DERATE_VIEWS)/mpa_ink_$(1).lib \
	  $(call run_layout,scripts/model_derate.tcl,$(DERATE_DIR)/model_$(1).log) > /dev/null 2>&1 \
	  || { tail -20 $(DERATE_DIR)/model_$(1).log; exit 1; }
	@$(call check_layout_log,$(DERATE_DIR)/model_$(1).log)
	DERATE_VIEW=flat DERATE_CORNER=$(1) DERATE_MODEL_LOG=$(DERATE_DIR)/model_$(1).log TOP_BUILD=$(TOP_BUILD) \
	  TOP_SPEF=$(TOP_BUILD)/final.spef INK_BUILD=$(INK_BUILD) \
	  $(call run_layout,scripts/model_derate.tcl,$(DERATE_DIR)/flat_$(1).log) > /dev/null 2>&1 \
	  || { tail -20 $(DERATE_DIR)/flat_$(1).log; exit 1; }
	@$(call check_layout_log,$(DERATE_DIR)/flat_$(1).log)
endef

.PHONY: model-derate
model-derate: scripts/model_derate.tcl scripts/model_derate.py
	@mkdir -p $(DERATE_DIR)
	rm -f $(DERATE_DIR)/model_*.log $(DERATE_DIR)/flat_*.log
	$(call derate_views,SS)
	$(call derate_views,FF)
	python3 scripts/model_derate.py $(foreach corner,SS FF,$(DERATE_DIR)/model_$(corner).log $(DERATE_DIR)/flat_$(corner).log)

# The layout stages time the functional mode with the test ports free (MODE=flow in
# the constraints), so that hold repair covers the shift paths too.
define top_stage
	@mkdir -p $(TOP_BASE)/logs
	rm -f $@
	MODE=flow BUILD_DIR=$(TOP_BASE) TOP_SETTINGS=$(TOP_SETTINGS) $(TOP_PARTITION) \
	  $(call run_layout,$(or $(2),flow/mpa_top/$(1).tcl),$(TOP_BASE)/logs/$(1).log) \
	  > /dev/null 2>&1 || { tail -30 $(TOP_BASE)/logs/$(1).log; rm -f $@; exit 1; }
	@$(call check_layout_log,$(TOP_BASE)/logs/$(1).log) || { rm -f $@; exit 1; }
endef

# PICTURES
$(TOP_BUILD)/floorplan.png $(TOP_BUILD)/congestion.png &: $(TOP_BUILD)/picture.key
	BUILD_DIR=$(TOP_BASE) INK_LEF=$(TOP_ABSTRACT) STAGE=pdn IMAGE=$(TOP_BUILD)/floorplan.png \
	  $(call run_picture,flow/mpa_top/picture.tcl) > $(TOP_BUILD)/logs/picture_floorplan.log 2>&1
	BUILD_DIR=$(TOP_BASE) INK_LEF=$(TOP_ABSTRACT) STAGE=groute IMAGE=$(TOP_BUILD)/congestion.png \
	  $(call run_picture,flow/mpa_top/picture.tcl) > $(TOP_BUILD)/logs/picture_congestion.log 2>&1

# ECO PICTURE
# The patched region of the routed top, the new cells highlighted, for the ECO record.
ECO_IMAGE ?= $(TOP_ECO_BUILD)/eco.png
.PHONY: top-eco-picture
top-eco-picture: $(TOP_ECO_BUILD)/final.def flow/mpa_top/eco_picture.tcl
	BUILD_DIR=$(TOP_ECO_BUILD) INK_LEF=$(TOP_ABSTRACT) ECO_PREFIX=eco IMAGE=$(ECO_IMAGE) \
	  $(call run_gui_picture,flow/mpa_top/eco_picture.tcl) > $(TOP_ECO_BUILD)/logs/picture_eco.log 2>&1 \
	  || { tail -20 $(TOP_ECO_BUILD)/logs/picture_eco.log; exit 1; }

# README PICTURE
# The routed top, drawn at 1 um a pixel for the README.
.PHONY: top-readme-picture
top-readme-picture: $(TOP_BUILD)/final.def flow/mpa_top/picture.tcl
	BUILD_DIR=$(TOP_BUILD) INK_LEF=$(TOP_ABSTRACT) STAGE=final RESOLUTION=1.0 IMAGE=$(TOP_README_IMAGE) \
	  $(call run_picture,flow/mpa_top/picture.tcl) > $(TOP_BUILD)/logs/picture_readme.log 2>&1

# IR DROP PATH
# Splits each rail's worst drop of a sign-off run by layer and via level, along the path
# from the worst instance's pins to a feed point. It reads the run's own currents and
# solves nothing. The partition's pins come from the run's copy of its abstract.
IR_RUN ?= build/signoff/mpa_top
IR_DIR ?= $(IR_RUN)/ir
IR_DEF ?= $(IR_RUN)/layout/final.def
IR_LEF ?= $(IR_RUN)/macros/mpa_ink/signoff_view.lef
IR_NETS ?= VDD VSS

.PHONY: ir-path
ir-path:
	python3 scripts/ir_split.py --ir-dir $(IR_DIR) --def $(IR_DEF) --lef $(IR_LEF) $(foreach net,$(IR_NETS),--net $(net))

# CELL COUNT BY KIND
# Placed cells of each level's final layout, by the step that put them in.
.PHONY: cells
cells: $(TOP_BUILD)/final.def $(INK_BUILD)/final.def
	@mkdir -p $(TOP_BUILD)/logs
	for level in $(INK_BUILD) $(TOP_BUILD); do \
	  ODB=$$level/final.odb $(call run_layout,scripts/cell_kinds.tcl,$$level/logs/cells.log) > /dev/null 2>&1 \
	    || { tail -5 $$level/logs/cells.log; exit 1; }; \
	  echo "$$level"; grep '^cells:' $$level/logs/cells.log; \
	done

# EGRESS REPEATERS
# Buffers and inverters from each partition's egress pins to its notch ports, the egress
# setup slack at SS and the longest egress path, on the placed, globally routed or final
# top (EGRESS_STAGE place, groute or final). The stage is read as it stands and never
# rebuilt here.
EGRESS_STAGE ?= groute
.PHONY: top-egress
top-egress: scripts/egress_repeaters.tcl
	@test -s $(TOP_BASE)/$(EGRESS_STAGE).odb || { echo "egress: no $(TOP_BASE)/$(EGRESS_STAGE).odb"; exit 1; }
	MODE=flow BUILD_DIR=$(TOP_BASE) STAGE=$(EGRESS_STAGE) $(TOP_PARTITION) \
	  $(call run_layout,$<,$(TOP_BASE)/logs/egress_$(EGRESS_STAGE).log) > /dev/null 2>&1 \
	  || { tail -20 $(TOP_BASE)/logs/egress_$(EGRESS_STAGE).log; exit 1; }
	@$(call check_layout_log,$(TOP_BASE)/logs/egress_$(EGRESS_STAGE).log)
	@grep '^egress:' $(TOP_BASE)/logs/egress_$(EGRESS_STAGE).log

# EGRESS HOLD BEFORE THE TREE
# Each ink's worst egress hold at FF on the placed top, less the partition's insertion
# delay, which a balanced tree takes back. The placed stage is read, never rebuilt.
.PHONY: top-egress-hold
top-egress-hold: scripts/egress_hold_placed.tcl
	@test -s $(TOP_BASE)/place.odb || { echo "egress hold: no $(TOP_BASE)/place.odb"; exit 1; }
	MODE=func BUILD_DIR=$(TOP_BASE) $(TOP_PARTITION) \
	  $(call run_layout,$<,$(TOP_BASE)/logs/egress_hold_place.log) > /dev/null 2>&1 \
	  || { tail -20 $(TOP_BASE)/logs/egress_hold_place.log; exit 1; }
	@$(call check_layout_log,$(TOP_BASE)/logs/egress_hold_place.log)
	@grep '^egress hold:' $(TOP_BASE)/logs/egress_hold_place.log

# DROP AT PLACEMENT
# The top's static drop on the placed layout, before routing, with each partition at its
# power goal and the top's own cells scaled to theirs, fed at the committed bump points.
# PLACED_DROP_ACTIVITY names a sign-off run's activity file for the top's own cells.
PLACED_DROP_ACTIVITY ?=
.PHONY: top-placed-drop
top-placed-drop: scripts/placed_drop.tcl
	@test -s $(TOP_BASE)/place.odb || { echo "placed drop: no $(TOP_BASE)/place.odb"; exit 1; }
	@mkdir -p $(TOP_BASE)/reports
	MODE=func BUILD_DIR=$(TOP_BASE) PARTITION_MW=43.2 TOP_MW=4.66 BUMPS=$(TOP_BUMPS_COMMITTED) \
	  ACTIVITY=$(PLACED_DROP_ACTIVITY) $(TOP_PARTITION) \
	  $(call run_layout,$<,$(TOP_BASE)/logs/placed_drop.log) > /dev/null 2>&1 \
	  || { tail -20 $(TOP_BASE)/logs/placed_drop.log; exit 1; }
	@$(call check_layout_log,$(TOP_BASE)/logs/placed_drop.log)
	@grep '^placed drop:' $(TOP_BASE)/logs/placed_drop.log

# EGRESS PICTURE
# The southwest arm at placement or on the final layout (EGRESS_PICTURE_STAGE), each far
# ink's egress nets highlighted. No picture is drawn where the nets highlighted are not
# exactly those from the partitions' egress pins to their notch ports.
# The GUI exits with 0 whatever the script exits with, and waits for input after a Tcl
# error, so the script's FAIL lines and a time limit decide the outcome.
EGRESS_IMAGE ?= $(TOP_BUILD)/egress.png
EGRESS_PICTURE_STAGE ?= place
.PHONY: top-egress-picture
top-egress-picture: flow/mpa_top/egress_picture.tcl
	@test -s $(TOP_BASE)/$(EGRESS_PICTURE_STAGE).def || { echo "egress picture: no $(TOP_BASE)/$(EGRESS_PICTURE_STAGE).def"; exit 1; }
	@mkdir -p $(TOP_BASE)/logs
	rm -f $(EGRESS_IMAGE)
	timeout 600 env BUILD_DIR=$(TOP_BASE) INK_LEF=$(TOP_ABSTRACT) STAGE=$(EGRESS_PICTURE_STAGE) IMAGE=$(EGRESS_IMAGE) \
	  $(call run_gui_picture,$<) > $(TOP_BASE)/logs/picture_egress.log 2>&1 \
	  || { tail -20 $(TOP_BASE)/logs/picture_egress.log; exit 1; }
	@! grep '^egress picture: FAIL' $(TOP_BASE)/logs/picture_egress.log || { rm -f $(EGRESS_IMAGE); exit 1; }
	@test -s $(EGRESS_IMAGE) || { echo "egress picture: no $(EGRESS_IMAGE)"; exit 1; }
	@grep '^egress picture' $(TOP_BASE)/logs/picture_egress.log

# PATH CLASSES
# Worst setup slack at SS and hold slack at FF by class (ingress to each row, limiter
# loop, mask writes, egress of each row, ports, resets), on a saved stage (TOP_STAGE).
.PHONY: top-path-classes
top-path-classes: scripts/top_path_classes.tcl
	for corner in SS FF; do \
	  CORNER=$$corner STAGE=$(TOP_STAGE) MODE=func BUILD_DIR=$(TOP_BUILD) $(TOP_PARTITION) \
	    $(call run_layout,scripts/top_path_classes.tcl,$(TOP_BUILD)/logs/classes_$(TOP_STAGE)_$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/classes_$(TOP_STAGE)_$$corner.log; exit 1; }; \
	  $(call check_layout_log,$(TOP_BUILD)/logs/classes_$(TOP_STAGE)_$$corner.log) || exit 1; \
	done
	@grep -h -E '^(paths|class)' $(TOP_BUILD)/logs/classes_$(TOP_STAGE)_SS.log $(TOP_BUILD)/logs/classes_$(TOP_STAGE)_FF.log

# KEPT CELLS
# Worst setup slack at SS and hold slack at FF through the trunk buffers and egress
# drivers, by master, on a saved stage (TOP_STAGE).
TOP_STAGE ?= final
.PHONY: top-kept-cells
top-kept-cells: scripts/kept_cells.tcl
	for corner in SS FF; do \
	  CORNER=$$corner STAGE=$(TOP_STAGE) MODE=func BUILD_DIR=$(TOP_BUILD) INK_LEF=$(TOP_ABSTRACT) \
	    INK_LIB=$(TOP_VIEWS)/mpa_ink_$$corner.lib \
	    $(call run_layout,scripts/kept_cells.tcl,$(TOP_BUILD)/logs/kept_$(TOP_STAGE)_$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/kept_$(TOP_STAGE)_$$corner.log; exit 1; }; \
	done
	@grep -h '^kept' $(TOP_BUILD)/logs/kept_$(TOP_STAGE)_SS.log $(TOP_BUILD)/logs/kept_$(TOP_STAGE)_FF.log
