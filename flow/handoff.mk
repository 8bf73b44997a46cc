# HAND-OFF
# The views that chip integration takes, for the partition and both tops, each level
# in a folder of its own. The wide top's views are named mpa_wide and hold the cell
# mpa_top, its RTL's top module. The parasitics have one corner in the kit's extraction
# rules, so every corner's SPEF holds the same extraction.
HANDOFF := build/handoff
HANDOFF_LEVELS := mpa_ink mpa_top mpa_wide
HANDOFF_CHECK_LEVELS := mpa_ink mpa_top mpa_wide=mpa_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
PIN_ORDER_DIR := doc/pins

handoff_views = $(foreach level,$(1),$(addprefix $(HANDOFF)/$(level)/$(level), \
  .gds .lef .v _pins.txt $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

# The level makefiles are read after this one, so prerequisites that name their
# folders are expanded once all are read.
.SECONDEXPANSION:
.PHONY: handoff pin-order

# The views are read back at the end, by the same check as make check-handoff.
handoff: $(call handoff_views,$(HANDOFF_LEVELS))
	$(run_handoff_check)

# LAYOUT, ABSTRACT, TIMING AND NETLIST
$(HANDOFF)/mpa_ink/mpa_ink.gds: $$(INK_BUILD)/final.gds
$(HANDOFF)/mpa_ink/mpa_ink.lef: $$(INK_VIEWS)/mpa_ink.lef
$(HANDOFF)/mpa_ink/mpa_ink.v: $$(INK_BUILD)/final.v
$(HANDOFF)/mpa_top/mpa_top.gds: $$(TOP_BUILD)/final.gds
$(HANDOFF)/mpa_top/mpa_top.lef: $$(TOP_BUILD)/views/mpa_top.lef
$(HANDOFF)/mpa_top/mpa_top.v: $$(TOP_BUILD)/final.v
$(HANDOFF)/mpa_wide/mpa_wide.gds: $$(WIDE_BUILD)/final.gds
$(HANDOFF)/mpa_wide/mpa_wide.lef: $$(WIDE_BUILD)/views/mpa_top.lef
$(HANDOFF)/mpa_wide/mpa_wide.v: $$(WIDE_BUILD)/final.v
$(HANDOFF)/mpa_ink/mpa_ink_%.lib: $$(INK_VIEWS)/mpa_ink_%.lib
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/mpa_top/mpa_top_%.lib: $$(TOP_BUILD)/views/mpa_top_%.lib
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/mpa_wide/mpa_wide_%.lib: $$(WIDE_BUILD)/views/mpa_top_%.lib
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/mpa_ink/mpa_ink_%.spef: $$(INK_BUILD)/final.spef
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/mpa_top/mpa_top_%.spef: $$(TOP_BUILD)/final.spef
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/mpa_wide/mpa_wide_%.spef: $$(WIDE_BUILD)/final.spef
	@mkdir -p $(dir $@)
	cp $< $@
$(addprefix $(HANDOFF)/,mpa_ink/mpa_ink.gds mpa_ink/mpa_ink.lef mpa_ink/mpa_ink.v mpa_top/mpa_top.gds mpa_top/mpa_top.lef mpa_top/mpa_top.v \
  mpa_wide/mpa_wide.gds mpa_wide/mpa_wide.lef mpa_wide/mpa_wide.v):
	@mkdir -p $(dir $@)
	cp $< $@

# CONSTRAINTS BY MODE
# Read on the routed layout and written out whole, so that they source nothing.
$(HANDOFF)/mpa_ink/mpa_ink_%.sdc: $$(INK_BUILD)/final.def flow/mpa_ink/mode_sdc.tcl $$(INK_SDC)
	@mkdir -p $(dir $@) $(INK_BUILD)/logs
	rm -f $@
	MODE=$* SDC_OUT=$@ BUILD_DIR=$(INK_BUILD) \
	  $(call run_layout,flow/mpa_ink/mode_sdc.tcl,$(INK_BUILD)/logs/handoff_$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(INK_BUILD)/logs/handoff_$*.log; exit 1; }
	@$(call check_layout_log,$(INK_BUILD)/logs/handoff_$*.log) || { rm -f $@; exit 1; }
$(HANDOFF)/mpa_top/mpa_top_%.sdc: $$(TOP_BUILD)/final.def flow/mpa_top/mode_sdc.tcl $$(TOP_SDC) $$(TOP_ABSTRACT) $$(TOP_VIEWS)/mpa_ink_FF.lib
	@mkdir -p $(dir $@) $(TOP_BUILD)/logs
	rm -f $@
	MODE=$* SDC_OUT=$@ BUILD_DIR=$(TOP_BUILD) $(TOP_PARTITION) \
	  $(call run_layout,flow/mpa_top/mode_sdc.tcl,$(TOP_BUILD)/logs/handoff_$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/handoff_$*.log; exit 1; }
	@$(call check_layout_log,$(TOP_BUILD)/logs/handoff_$*.log) || { rm -f $@; exit 1; }
$(HANDOFF)/mpa_wide/mpa_wide_%.sdc: $$(WIDE_BUILD)/final.def flow/mpa_top/mode_sdc.tcl $$(TOP_SDC) $$(TOP_ABSTRACT) $$(TOP_VIEWS)/mpa_ink_FF.lib
	@mkdir -p $(dir $@) $(WIDE_BUILD)/logs
	rm -f $@
	MODE=$* SDC_OUT=$@ BUILD_DIR=$(WIDE_BUILD) $(TOP_PARTITION) \
	  $(call run_layout,flow/mpa_top/mode_sdc.tcl,$(WIDE_BUILD)/logs/handoff_$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(WIDE_BUILD)/logs/handoff_$*.log; exit 1; }
	@$(call check_layout_log,$(WIDE_BUILD)/logs/handoff_$*.log) || { rm -f $@; exit 1; }

# PIN ORDER
# From the final layout of each level. The copies in doc/pins are committed, written by
# make pin-order and compared with the layout by make check-pin-order.
pin_order = python3 flow/common/pin_order.py $(1)
$(HANDOFF)/mpa_ink/mpa_ink_pins.txt: $$(INK_BUILD)/final.def flow/common/pin_order.py
	@mkdir -p $(dir $@)
	$(call pin_order,$<) > $@
$(HANDOFF)/mpa_top/mpa_top_pins.txt: $$(TOP_BUILD)/final.def flow/common/pin_order.py
	@mkdir -p $(dir $@)
	$(call pin_order,$<) > $@
$(HANDOFF)/mpa_wide/mpa_wide_pins.txt: $$(WIDE_BUILD)/final.def flow/common/pin_order.py
	@mkdir -p $(dir $@)
	$(call pin_order,$<) > $@

pin-order: $$(INK_BUILD)/final.def $$(TOP_BUILD)/final.def $$(WIDE_BUILD)/final.def
	@mkdir -p $(PIN_ORDER_DIR)
	$(call pin_order,$(INK_BUILD)/final.def) > $(PIN_ORDER_DIR)/mpa_ink.txt
	$(call pin_order,$(TOP_BUILD)/final.def) > $(PIN_ORDER_DIR)/mpa_top.txt
	$(call pin_order,$(WIDE_BUILD)/final.def) > $(PIN_ORDER_DIR)/mpa_wide.txt
