# TIMING READINGS
# The egress hold at FF traced on one port as the kept-cell report, the layout's own
# stages, sign-off and flat timing read it, and the flat core_clk spread with and
# without the spare flops. The layouts and sign-off runs are only read, never rebuilt.
# READINGS_PORT names a port in place of the flow's worst egress hold.
READINGS_DIR ?= build/readings
READINGS_SIGNOFF ?= build/signoff
READINGS_PORT ?=
READINGS := flow stages signoff flat flat_signoff flat_SS

# Arguments: the reading, the level (top or flat), the corners, the sign-off runs
# or nothing, and the constraint mode.
define timing_reading
	READING=$(1) READINGS='$(READINGS)' READINGS_LEVEL=$(2) READINGS_CORNERS='$(3)' SIGNOFF_RUNS='$(4)' MODE=$(5) \
	  READINGS_DIR=$(READINGS_DIR) READINGS_FIRST=$(firstword $(READINGS)) READINGS_PORT='$(READINGS_PORT)' \
	  BUILD_DIR=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) INK_BUILD=$(INK_BUILD) $(TOP_PARTITION) \
	  $(call run_layout,scripts/timing_readings.tcl,$(READINGS_DIR)/$(1).log) > /dev/null 2>&1 \
	  || { grep -E '^(Error|readings)' $(READINGS_DIR)/$(1).log | tail -5; exit 1; }
	@$(call check_layout_log,$(READINGS_DIR)/$(1).log)
endef

.PHONY: top-readings
top-readings: scripts/timing_readings.tcl
	@mkdir -p $(READINGS_DIR)
	rm -f $(READINGS_DIR)/*.tsv $(READINGS_DIR)/readings.txt
	$(call timing_reading,flow,top,FF,,func)
	$(call timing_reading,stages,top,SS FF,,flow)
	$(call timing_reading,signoff,top,FF,$(READINGS_SIGNOFF),func)
	$(call timing_reading,flat,flat,FF,,func)
	$(call timing_reading,flat_signoff,flat,FF,$(READINGS_SIGNOFF),func)
	$(call timing_reading,flat_SS,flat,SS,,func)
	$(call timing_reading,readings,table,,,func)
	@cat $(READINGS_DIR)/readings.txt
