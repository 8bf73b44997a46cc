# TOP mpa_top
include tools/mpa_top.mk

TOP_BUILD ?= build/mpa_top
TOP_DESIGN := designs/mpa_top.json
TOP_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_SDC := constraints/mpa_top.sdc

# Partition views from the partition's own flow.
TOP_VIEWS ?= $(INK_VIEWS)
TOP_PARTITION := INK_LEF=$(TOP_VIEWS)/mpa_ink.lef INK_LIB=$(TOP_VIEWS)/mpa_ink_SS.lib
TOP_COMMON := tools/tools.mk tools/mpa_top.mk flow/common/asap7.tcl flow/common/stage.tcl \
  flow/mpa_top/setup.tcl $(TOP_SDC) $(TOP_VIEWS)/mpa_ink.lef $(TOP_VIEWS)/mpa_ink_SS.lib

.PHONY: top top-views top-synth top-floorplan top-pdn top-place top-clock top-picture top-clean

top: top-place top-picture
top-views: $(TOP_VIEWS)/mpa_ink.lef
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.def
top-pdn: $(TOP_BUILD)/pdn.def
top-place: $(TOP_BUILD)/place.def
top-clock: $(TOP_BUILD)/clock.def
top-picture: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/congestion.png
top-clean:
	rm -rf $(TOP_BUILD)

# STAGE KEYS
# Each stage runs again only when the content of one of its inputs changes.
$(TOP_BUILD)/synth.key: $(TOP_RTL) $(TOP_DESIGN) $(TOP_SDC) $(TOP_VIEWS)/mpa_ink_SS.lib tools/mpa_top_synth.tcl tools/mpa_top.mk flow/common/asap7.tcl FORCE
	$(update_key)
$(TOP_BUILD)/floorplan.key: $(TOP_BUILD)/synth.v flow/mpa_top/floorplan.tcl $(TOP_COMMON) FORCE
	$(update_key)
$(TOP_BUILD)/pdn.key: $(TOP_BUILD)/floorplan.def flow/mpa_top/pdn.tcl $(TOP_COMMON) FORCE
	$(update_key)
$(TOP_BUILD)/place.key: $(TOP_BUILD)/pdn.def flow/mpa_top/place.tcl $(TOP_COMMON) FORCE
	$(update_key)
$(TOP_BUILD)/clock.key: $(TOP_BUILD)/place.def flow/mpa_top/clock.tcl $(TOP_COMMON) FORCE
	$(update_key)
$(TOP_BUILD)/picture.key: $(TOP_BUILD)/pdn.def $(TOP_BUILD)/groute.def flow/mpa_top/picture.tcl $(TOP_VIEWS)/mpa_ink.lef FORCE
	$(update_key)

# SYNTHESIS
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	@mkdir -p $(TOP_BUILD)/logs
	printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/files.txt
	$(call run_top_synthesis,$(TOP_BUILD)/files.txt,$(TOP_SDC),$(TOP_BUILD),$(TOP_VIEWS)/mpa_ink_SS.lib) \
	  > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@$(call synthesis_summary,$(TOP_BUILD)/logs/synth.log)

# LAYOUT STAGES
$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.key
	$(call top_stage,floorplan)
$(TOP_BUILD)/pdn.def: $(TOP_BUILD)/pdn.key
	$(call top_stage,pdn)
	@grep -E '^grid:' $(TOP_BUILD)/logs/pdn.log
$(TOP_BUILD)/place.def: $(TOP_BUILD)/place.key
	$(call top_stage,place)
	@grep -E '^(tns|wns|worst slack) |^Vt mix|^standard cells' $(TOP_BUILD)/logs/place.log
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_BUILD)/logs/place.log

$(TOP_BUILD)/clock.def: $(TOP_BUILD)/clock.key
	$(call top_stage,clock)
	@sed -n '/^tns max/,/^$$/p' $(TOP_BUILD)/logs/clock.log

define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	rm -f $@
	BUILD_DIR=$(TOP_BUILD) $(TOP_PARTITION) $(call run_layout,flow/mpa_top/$(1).tcl,$(TOP_BUILD)/logs/$(1).log) \
	  > /dev/null 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; rm -f $@; exit 1; }
	@$(call check_layout_log,$(TOP_BUILD)/logs/$(1).log) || { rm -f $@; exit 1; }
endef

# PICTURES
$(TOP_BUILD)/floorplan.png $(TOP_BUILD)/congestion.png &: $(TOP_BUILD)/picture.key
	BUILD_DIR=$(TOP_BUILD) INK_LEF=$(TOP_VIEWS)/mpa_ink.lef STAGE=pdn IMAGE=$(TOP_BUILD)/floorplan.png \
	  $(call run_picture,flow/mpa_top/picture.tcl) > $(TOP_BUILD)/logs/picture_floorplan.log 2>&1
	BUILD_DIR=$(TOP_BUILD) INK_LEF=$(TOP_VIEWS)/mpa_ink.lef STAGE=groute IMAGE=$(TOP_BUILD)/congestion.png \
	  $(call run_picture,flow/mpa_top/picture.tcl) > $(TOP_BUILD)/logs/picture_congestion.log 2>&1
