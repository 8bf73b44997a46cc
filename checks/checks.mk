# OWN CHECKS
# Each prints its figures and a last line NAME: PASS or NAME: FAIL, and exits
# non-zero on a miss or when it cannot run.
NETLISTS ?= $(wildcard build/mpa_ink/synth.v build/mpa_ink/place.v build/mpa_ink/final.v build/mpa_top/synth.v build/mpa_top/place.v build/mpa_top/final.v)
CHECK_BUILD := build/checks
run_floorplan_check = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init

# The newest netlist of a level, or its final netlist when there is none yet.
latest_netlist = $(firstword $(wildcard build/$(1)/final.v build/$(1)/place.v build/$(1)/synth.v) build/$(1)/final.v)
SLVT_NETLISTS ?= $(call latest_netlist,mpa_ink) $(call latest_netlist,mpa_top)
CI_NETLISTS := build/mpa_ink/synth.v build/mpa_ink/place.v build/mpa_top/synth.v

INK_FLOORPLAN_DEF ?= build/mpa_ink/place.def
TOP_FLOORPLAN_DEF ?= build/mpa_top/place.def
TOP_CHANNEL_DEF ?= $(firstword $(wildcard build/mpa_top/final.def) $(TOP_FLOORPLAN_DEF))
PARTITION_LEF ?= build/mpa_ink/views/mpa_ink.lef

.PHONY: check-macros check-floorplan check-floorplan-top check-floorplan-wide check-scan-ink check-scan-top check-reset check-bound \
  check-slvt check-slvt-ci check-channels check-ir check-handoff check-pin-order check-selftest signoff

check-macros:
	tclsh checks/macros.tcl $(NETLISTS)

check-floorplan: $(INK_FLOORPLAN_DEF)
	LEVEL=mpa_ink DEF=$(INK_FLOORPLAN_DEF) $(run_floorplan_check) checks/floorplan.tcl \
	  | grep '^floorplan' ; exit $${PIPESTATUS[0]}

# The top's setup reads the partition's abstract and timing view.
check-floorplan-top:
	LEVEL=mpa_top DEF=$(TOP_FLOORPLAN_DEF) EXTRA_LEF=$(PARTITION_LEF) INK_LEF=$(PARTITION_LEF) \
	  INK_LIB=$(INK_VIEWS)/mpa_ink_SS.lib $(run_floorplan_check) checks/floorplan.tcl \
	  | grep '^floorplan' ; exit $${PIPESTATUS[0]}

# The wide top's placed design, or its final one in make signoff.
WIDE_FLOORPLAN_DEF ?= $(WIDE_BUILD)/place.def
check-floorplan-wide:
	LEVEL=mpa_wide DEF=$(WIDE_FLOORPLAN_DEF) EXTRA_LEF=$(PARTITION_LEF) INK_LEF=$(PARTITION_LEF) \
	  INK_LIB=$(INK_VIEWS)/mpa_ink_SS.lib $(run_floorplan_check) checks/floorplan.tcl \
	  | grep '^floorplan' ; exit $${PIPESTATUS[0]}

# The top's own case needs the top's placement, so it stands apart from check-selftest.
.PHONY: check-selftest-top
check-selftest-top: $(TOP_FLOORPLAN_DEF)
	@mkdir -p $(CHECK_BUILD)
	DEF=$(TOP_FLOORPLAN_DEF) BAD_DEF=$(CHECK_BUILD)/unmirrored_place.def INK_LEF=$(PARTITION_LEF) \
	  $(run_floorplan_check) tests/cases/floorplan_unmirrored_ink.tcl > $(CHECK_BUILD)/unmirrored.log 2>&1
	! LEVEL=mpa_top DEF=$(CHECK_BUILD)/unmirrored_place.def EXTRA_LEF=$(PARTITION_LEF) INK_LEF=$(PARTITION_LEF) \
	  INK_LIB=$(INK_VIEWS)/mpa_ink_SS.lib $(run_floorplan_check) checks/floorplan.tcl > $(CHECK_BUILD)/bad_unmirrored.log 2>&1
	grep -q '^floorplan: FAIL macro u_ink5 is R0, not one of MY' $(CHECK_BUILD)/bad_unmirrored.log
	@echo "selftest: the top's floorplan check fails on an unmirrored ink"

# The wide top's case needs its placement too.
.PHONY: check-selftest-wide
check-selftest-wide: $(WIDE_FLOORPLAN_DEF)
	@mkdir -p $(CHECK_BUILD)
	DEF=$(WIDE_FLOORPLAN_DEF) BAD_DEF=$(CHECK_BUILD)/west_pin_north.def INK_LEF=$(PARTITION_LEF) \
	  $(run_floorplan_check) tests/cases/floorplan_west_pin_north.tcl > $(CHECK_BUILD)/west_pin_north.log 2>&1
	! LEVEL=mpa_wide DEF=$(CHECK_BUILD)/west_pin_north.def EXTRA_LEF=$(PARTITION_LEF) INK_LEF=$(PARTITION_LEF) \
	  INK_LIB=$(INK_VIEWS)/mpa_ink_SS.lib $(run_floorplan_check) checks/floorplan.tcl > $(CHECK_BUILD)/bad_west_pin.log 2>&1
	grep -q '^floorplan: FAIL pin scan_en is on the north edge, not the west edge' $(CHECK_BUILD)/bad_west_pin.log
	@echo "selftest: the wide top's floorplan check fails on a west pin moved north"

# The partition's views with the derate put into their clock-to-output arcs, which the
# top's constraints then derate a second time.
DERATED_VIEWS := $(CHECK_BUILD)/derated_views
.PHONY: check-selftest-derate
check-selftest-derate: tests/cases/derated_view.py
	@mkdir -p $(DERATED_VIEWS)
	cp $(DERATE_VIEWS)/mpa_ink.lef $(DERATED_VIEWS)/mpa_ink.lef
	for corner in SS FF; do \
	  python3 tests/cases/derated_view.py $(DERATE_VIEWS)/mpa_ink_$$corner.lib $(DERATED_VIEWS)/mpa_ink_$$corner.lib || exit 1; \
	done
	! $(MAKE) --no-print-directory model-derate DERATE_VIEWS=$(DERATED_VIEWS) DERATE_DIR=$(DERATED_VIEWS)/check \
	  > $(CHECK_BUILD)/bad_model_derate.log 2>&1
	grep -Eq '^model-derate: FAIL SS max u_ink[0-7]/\S+ model \+[45]\.[0-9]+ % against flat timing, timed at 1\.05' \
	  $(CHECK_BUILD)/bad_model_derate.log
	@echo "selftest: model-derate fails on views that carry the derate"

# SCAN SHIFT
SCAN_INK_NETLIST ?= build/mpa_ink/final.v
check-scan-ink:
	bash scripts/scan_shift.sh mpa_ink $(SCAN_INK_NETLIST)

check-scan-top:
	bash scripts/scan_shift.sh mpa_top

# RESET
check-reset:
	bash scripts/reset_check.sh

# BOUND CHECKS
# The second bench's runs, with checks bound to every clock gate and mask macro.
check-bound:
	bash scripts/bound_check.sh

# SLVT SHARE
check-slvt:
	python3 checks/slvt.py $(SLVT_NETLISTS)

check-slvt-ci:
	python3 checks/slvt.py $(CI_NETLISTS)

# TOP FLOORPLAN AND DROP SHARES
check-channels:
	tclsh checks/channels.tcl $(TOP_CHANNEL_DEF) $(PARTITION_LEF) mpa_ink

check-ir:
	python3 checks/ir_shares.py build/signoff

# HAND-OFF
# The hand-off views read back, lowest level first, and the committed pin order
# against the final layouts.
run_handoff_check = $(PYTHON_EXE) checks/handoff.py $(HANDOFF) $(HANDOFF_CHECK_LEVELS)
check-handoff:
	$(run_handoff_check)

check-pin-order:
	$(call pin_order,$(INK_BUILD)/final.def --expect $(PIN_ORDER_DIR)/mpa_ink.txt)
	$(call pin_order,$(TOP_BUILD)/final.def --expect $(PIN_ORDER_DIR)/mpa_top.txt)
	$(call pin_order,$(WIDE_BUILD)/final.def --expect $(PIN_ORDER_DIR)/mpa_wide.txt)

# SPARE FLOP CLOCKS
# Every spare flop's clock leaf, clock gate and clock port against the clock of
# the chain it is stitched on, and the nearest free-running leaf of its clock,
# as a table in SPARE_DIR. The chains and their clocks are those of each level's
# flow setup. SPARE_INK_BUILD and SPARE_TOP_BUILD may name another build's final
# layouts, which are only read.
SPARE_INK_BUILD ?= $(INK_BUILD)
SPARE_TOP_BUILD ?= $(TOP_BUILD)
SPARE_WIDE_BUILD ?= $(WIDE_BUILD)
SPARE_DIR ?= build/spare_clocks
SPARE_INK_CHAINS := 0=core_clk 1=core_clk
SPARE_TOP_CHAINS := 16=core_clk 17=core_clk 18=fab_clk
spare_clocks = rm -f $(SPARE_DIR)/$(1).rst; \
  ODB=$(2)/final.odb CHAINS="$(3)" TABLE=$(SPARE_DIR)/$(1).rst \
    $(call run_layout,scripts/spare_clocks.tcl,$(SPARE_DIR)/$(1).log) > /dev/null 2>&1; \
  status=$$?; echo "$(1): $(2)/final.odb"; grep '^spares: ' $(SPARE_DIR)/$(1).log; \
  if [ $$status -ne 0 ] || ! tail -1 $(SPARE_DIR)/$(1).log | grep -q '^spares: PASS'; then \
    grep -q '^spares: FAIL' $(SPARE_DIR)/$(1).log || tail -3 $(SPARE_DIR)/$(1).log; failed=1; \
  else cat $(SPARE_DIR)/$(1).rst; fi

.PHONY: spare-clocks
spare-clocks: scripts/spare_clocks.tcl
	@mkdir -p $(SPARE_DIR)
	@failed=0; \
	$(call spare_clocks,mpa_ink,$(SPARE_INK_BUILD),$(SPARE_INK_CHAINS)); \
	$(call spare_clocks,mpa_top,$(SPARE_TOP_BUILD),$(SPARE_TOP_CHAINS)); \
	$(call spare_clocks,mpa_wide,$(SPARE_WIDE_BUILD),$(SPARE_TOP_CHAINS)); \
	exit $$failed

# SELF-TESTS
# Each check must fail on a known bad input, and for the reason planted in it.
ir_split = python3 scripts/ir_split.py --ir-dir tests/cases/ir_split/$(1) --def tests/cases/ir_split/layout.def \
  --lef tests/cases/ir_split/block.lef --net VDD
eco_case = python3 scripts/eco_patch.py --new tests/cases/eco_patch/new.v \
  --liberty $(foreach name,SIMPLE_RVT_TT_nldm_211120 AO_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(name).lib.gz) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
check-selftest: build/mpa_ink/place.def build/mpa_ink/place.v
	@mkdir -p $(CHECK_BUILD)
	! tclsh checks/macros.tcl tests/cases/withdrawn_macro.v
	DEF=build/mpa_ink/place.def BAD_DEF=$(CHECK_BUILD)/bad_place.def \
	  $(run_floorplan_check) tests/cases/floorplan_fault.tcl > $(CHECK_BUILD)/fault.log 2>&1
	! LEVEL=mpa_ink DEF=$(CHECK_BUILD)/bad_place.def $(run_floorplan_check) checks/floorplan.tcl \
	  > $(CHECK_BUILD)/bad_floorplan.log 2>&1
	grep -q 'floorplan: FAIL' $(CHECK_BUILD)/bad_floorplan.log
	DEF=build/mpa_ink/place.def BAD_DEF=$(CHECK_BUILD)/tapped_place.def \
	  $(run_floorplan_check) tests/cases/floorplan_taps.tcl > $(CHECK_BUILD)/taps.log 2>&1
	! LEVEL=mpa_ink DEF=$(CHECK_BUILD)/tapped_place.def $(run_floorplan_check) checks/floorplan.tcl \
	  > $(CHECK_BUILD)/bad_taps.log 2>&1
	grep -q 'floorplan: FAIL utilization 53.5[0-9]% outside 51.0 to 53.0%' $(CHECK_BUILD)/bad_taps.log
	! python3 checks/slvt.py tests/cases/slvt_heavy.v > $(CHECK_BUILD)/bad_slvt.log 2>&1
	grep -q '^slvt: FAIL above 32% or unchecked: tests/cases/slvt_heavy.v 50.0%' $(CHECK_BUILD)/bad_slvt.log
	! tclsh checks/channels.tcl tests/cases/channels_apart.def tests/cases/channels_partition.lef mpa_ink \
	  > $(CHECK_BUILD)/bad_channels.log 2>&1
	grep -q '^channels: FAIL u_ink6 to u_ink7, north-south, 19.980 um' $(CHECK_BUILD)/bad_channels.log
	! python3 checks/ir_shares.py tests/cases/ir_reports > $(CHECK_BUILD)/bad_ir.log 2>&1
	grep -q '^ir: FAIL mpa_ink 0.700% > 0.6%, mpa_top 2.500% > 2.4%, sum 3.200% > 3.0%' $(CHECK_BUILD)/bad_ir.log
	$(call ir_split,good) > $(CHECK_BUILD)/ir_split.log 2>&1
	grep -q '^ir-path: VDD 56.22 mV at u_block, path 56.22 mV (+0.0%) from M6 (8.000, 10.000): M9 2.41, V8 3.15, M8 8.02, V7 4.10, M7 25.06, V6 8.20, M6 5.28' \
	  $(CHECK_BUILD)/ir_split.log
	! $(call ir_split,no_path) > $(CHECK_BUILD)/bad_ir_split.log 2>&1
	grep -q '^ir-path: FAIL VDD: no path from a source to the pins of u_block' $(CHECK_BUILD)/bad_ir_split.log
	! $(call ir_split,off) > $(CHECK_BUILD)/bad_ir_split_off.log 2>&1
	grep -q '^ir-path: FAIL split off by more than 5%: VDD path 56.22 mV against 59.22 mV' $(CHECK_BUILD)/bad_ir_split_off.log
	! bash scripts/reset_check.sh tests/cases/reset_removed.patch > $(CHECK_BUILD)/bad_reset.log 2>&1
	grep -q '^reset: FAIL [1-9][0-9]* of [0-9]* samples unknown' $(CHECK_BUILD)/bad_reset.log
	! bash scripts/bound_check.sh tests/cases/faults/mask_read_idle.patch > $(CHECK_BUILD)/bad_bound.log 2>&1
	grep -q 'failed (exit 1): .*tb/mpa_checks.sv:[0-9]*: ink 0: macros read with no pixel beat due' $(CHECK_BUILD)/bad_bound.log
	! bash scripts/bench_run.sh --top mpa_load_tb --patch tests/cases/faults/router_valid_widened.patch +test=blocked_load \
	  > $(CHECK_BUILD)/bad_load_bench.log 2>&1
	grep -q '^MISS .*: ink 2: the mask-load port took [0-9]* beats while every pixel beat read bank 0, expected 13' \
	  $(CHECK_BUILD)/bad_load_bench.log
	python3 tests/cases/scan_link_cut.py build/mpa_ink/place.v $(CHECK_BUILD)/scan_cut.v > $(CHECK_BUILD)/scan_cut.log
	! WORK_NAME=cut-trace bash scripts/scan_shift.sh mpa_ink $(CHECK_BUILD)/scan_cut.v > $(CHECK_BUILD)/bad_scan_trace.log 2>&1
	grep -q '^scan: FAIL chain [01] has 0 next links' $(CHECK_BUILD)/bad_scan_trace.log
	! TRACE_NETLISTS=build/mpa_ink/place.v WORK_NAME=cut-shift bash scripts/scan_shift.sh mpa_ink \
	  $(CHECK_BUILD)/scan_cut.v > $(CHECK_BUILD)/bad_scan_shift.log 2>&1
	grep -q '^scan: FAIL [1-9][0-9]* wrong bits' $(CHECK_BUILD)/bad_scan_shift.log
	! $(PYTHON_EXE) checks/handoff.py tests/cases/handoff_extra_pin pin_case > $(CHECK_BUILD)/bad_handoff.log 2>&1
	grep -q "^handoff: FAIL pin_case LEF pins against the netlist: 0 ports missing \[\], 1 extra \['spare'\]" $(CHECK_BUILD)/bad_handoff.log
	$(PYTHON_EXE) tests/cases/handoff_outline.py $(CHECK_BUILD)/handoff_outline > /dev/null
	! $(PYTHON_EXE) checks/handoff.py $(CHECK_BUILD)/handoff_outline outline_case > $(CHECK_BUILD)/bad_handoff_outline.log 2>&1
	grep -q '^handoff: outline_case GDS M1 drawing 19/0 (0,-0.009;2.16,0.009): 9 nm south of the outline' $(CHECK_BUILD)/bad_handoff_outline.log
	grep -q '^handoff: outline_case GDS M4 drawing 40/0 (1.96,0.2;2.165,0.224): 5 nm east of the outline' $(CHECK_BUILD)/bad_handoff_outline.log
	grep -q '^handoff: FAIL outline_case GDS extent .* past the LEF outline (0,0;2.16,1.08) on 2 layers, by up to 9 nm (M1 drawing)' \
	  $(CHECK_BUILD)/bad_handoff_outline.log
	! $(call pin_order,tests/cases/pin_order_moved.def --expect tests/cases/pin_order_moved.txt) > $(CHECK_BUILD)/bad_pin_order.log 2>&1
	grep -q "^pin-order: FAIL mpa_ink against tests/cases/pin_order_moved.txt, 1 in all, first eg_valid" $(CHECK_BUILD)/bad_pin_order.log
	! python3 scripts/model_compare.py tests/cases/model_check_flat.txt tests/cases/model_check_model.txt \
	  > $(CHECK_BUILD)/bad_model_check.log 2>&1
	grep -q '^model-check: FAIL no flat figure for mask load out in tests/cases/model_check_flat.txt' $(CHECK_BUILD)/bad_model_check.log
	! python3 scripts/input_budgets.py tests/cases/input_arrival/short_line.tsv > $(CHECK_BUILD)/bad_input_budgets.log 2>&1
	grep -q '^input-budgets: FAIL unparsed line in tests/cases/input_arrival/short_line.tsv' $(CHECK_BUILD)/bad_input_budgets.log
	! python3 scripts/input_budgets.py --sdc constraints/mpa_ink.sdc tests/cases/input_arrival/low_func_FF.tsv \
	  > $(CHECK_BUILD)/low_input_budgets.log 2>&1
	grep -q '^input-budgets: FAIL 1 of 160 arrivals below the partition' $(CHECK_BUILD)/low_input_budgets.log
	$(PYTHON_EXE) tests/cases/gds_layers_case.py $(CHECK_BUILD)/layers_base.gds $(CHECK_BUILD)/layers_changed.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(CHECK_BUILD)/layers_base.gds $(CHECK_BUILD)/layers_changed.gds \
	  --expect "M2 M3" > $(CHECK_BUILD)/gds_layers.log 2>&1
	! $(PYTHON_EXE) scripts/gds_layers.py $(CHECK_BUILD)/layers_base.gds $(CHECK_BUILD)/layers_changed.gds \
	  --expect "M2" > $(CHECK_BUILD)/bad_gds_layers.log 2>&1
	grep -q "^gds-layers: FAIL layers \['M2', 'M3'\] differ, expected \['M2'\]" $(CHECK_BUILD)/bad_gds_layers.log
	$(eco_case) --database tests/cases/eco_patch/new.v --check > $(CHECK_BUILD)/eco_check.log 2>&1
	! $(eco_case) --database tests/cases/eco_patch/database.v --check > $(CHECK_BUILD)/bad_eco_check.log 2>&1
	grep -q '^eco-check: differs at state\[0\]/D' $(CHECK_BUILD)/bad_eco_check.log
	! python3 scripts/interface_extract.py tests/cases/channels_apart.def --block mpa_ink --source case \
	  > $(CHECK_BUILD)/bad_interface.log 2>&1
	grep -q '^interface-extract: FAIL tests/cases/channels_apart.def lacks ROW' $(CHECK_BUILD)/bad_interface.log
	python3 scripts/lib_compare.py --base tests/cases/lib_compare/base --eco tests/cases/lib_compare/eco \
	  --out $(CHECK_BUILD)/lib_compare --corners SS > $(CHECK_BUILD)/lib_compare.log 2>&1
	grep -q '^cov_valid  core_clk     rising_edge    late  cell_rise 337.31 to 339.56 (+2.25 ps)' $(CHECK_BUILD)/lib_compare.log
	grep -q '^lib-compare: SS 2 of 3 pins differ, 2 rows over 3 arcs' $(CHECK_BUILD)/lib_compare.log
	! python3 scripts/lib_compare.py --base tests/cases/lib_compare/base --eco tests/cases/lib_compare/cut \
	  --out $(CHECK_BUILD)/lib_compare --corners SS > $(CHECK_BUILD)/bad_lib_compare.log 2>&1
	grep -q '^lib-compare: FAIL SS: tests/cases/lib_compare/cut/mpa_ink_SS.lib: group timing \[\] is not closed' \
	  $(CHECK_BUILD)/bad_lib_compare.log
	@echo "selftest: every check fails on its bad input"

# BASE LAYOUTS
# Release 1.3's base layouts against release 1.2.1's, by the committed digests. The
# list is written by make base-digests from a build of that release, named by
# BASE_DIGEST_BUILD (the folder that stands for build/). check-base reads the base
# build and builds nothing.
BASE_DIGESTS := eco/base_1_2_1.sha256
BASE_FILES := build/mpa_ink/final.def build/mpa_ink/final.gds build/mpa_top/final.def build/mpa_top/final.gds
BASE_DIGEST_BUILD ?= build
BASE_CHECK_BUILD ?= build
base_digests = python3 scripts/base_digests.py --list $(1) --build $(2)

.PHONY: base-digests check-base
base-digests:
	$(call base_digests,$(BASE_DIGESTS),$(BASE_DIGEST_BUILD)) --write $(BASE_FILES)

check-base:
	$(call base_digests,$(BASE_DIGESTS),$(BASE_CHECK_BUILD))

# RELEASE 1.4 PARTITION
# The partition against release 1.4's final DEF (ink-34), by the committed digest, so that
# a change to a script that the levels share is seen not to move it. The list is written
# by make layouts-digests from a build of 300aee8 named by LAYOUTS_DIGEST_BUILD.
LAYOUTS_DIGESTS := archive/release-1.4/final_def.sha256
LAYOUTS_DIGEST_BUILD ?= build
layouts_digests = python3 scripts/base_digests.py --list $(LAYOUTS_DIGESTS) --release 1.4 --commit 300aee8 \
  --title "Final layout of release 1.4's partition, run ink-34" --target layouts-digests

.PHONY: layouts-digests check-layouts
layouts-digests:
	$(layouts_digests) --build $(LAYOUTS_DIGEST_BUILD) --write build/mpa_ink/final.def

check-layouts:
	$(layouts_digests) --build $(BASE_CHECK_BUILD)

# A copy of the base with the partition's GDS redated must pass, and one with a
# coordinate moved by one unit must fail.
BASE_CASE := $(CHECK_BUILD)/base
.PHONY: check-selftest-base
check-selftest-base: tests/cases/gds_altered.py
	@mkdir -p $(BASE_CASE)/mpa_ink $(BASE_CASE)/mpa_top
	cp $(BASE_CHECK_BUILD)/mpa_ink/final.def $(BASE_CASE)/mpa_ink/final.def
	cp $(BASE_CHECK_BUILD)/mpa_top/final.def $(BASE_CHECK_BUILD)/mpa_top/final.gds $(BASE_CASE)/mpa_top/
	python3 tests/cases/gds_altered.py $(BASE_CHECK_BUILD)/mpa_ink/final.gds $(BASE_CASE)/mpa_ink/final.gds \
	  $(CHECK_BUILD)/base_moved.gds
	$(call base_digests,$(BASE_DIGESTS),$(BASE_CASE)) > $(CHECK_BUILD)/base_redated.log 2>&1
	cp $(CHECK_BUILD)/base_moved.gds $(BASE_CASE)/mpa_ink/final.gds
	rm $(BASE_CASE)/mpa_top/final.def
	! $(call base_digests,$(BASE_DIGESTS),$(BASE_CASE)) > $(CHECK_BUILD)/bad_base.log 2>&1
	grep -q '^base: FAIL 2 of 4 differ or are missing: build/mpa_ink/final.gds build/mpa_top/final.def' $(CHECK_BUILD)/bad_base.log
	@echo "selftest: the base check fails on a moved coordinate and a missing DEF"

# DOCUMENTS
# Citations by title and section, paths, pictures and tables of the README,
# doc/, runs/, eco/ and tools/; the self-test names each fault of a broken copy.
.PHONY: check-docs check-selftest-docs
check-docs:
	python3 checks/doc_refs.py

check-selftest-docs:
	@mkdir -p $(CHECK_BUILD)
	! python3 checks/doc_refs.py tests/cases/doc_refs_bad.rst > $(CHECK_BUILD)/bad_docs.log 2>&1
	grep -q '^doc-refs: FAIL 1 files, 6 faults' $(CHECK_BUILD)/bad_docs.log
	grep -q 'has no section at "Nozzle heaters' $(CHECK_BUILD)/bad_docs.log
	grep -q 'cites "Guide of the mask allocator", which is no document title' $(CHECK_BUILD)/bad_docs.log
	grep -q 'names runs/no_such_record.rst, which does not exist here$$' $(CHECK_BUILD)/bad_docs.log
	grep -q 'names archive/release-1.0.1/mpa_limiter.sv, which does not exist here nor at bd7a419' $(CHECK_BUILD)/bad_docs.log
	grep -q 'image images/no_such_picture.png does not exist' $(CHECK_BUILD)/bad_docs.log
	grep -q 'Malformed table' $(CHECK_BUILD)/bad_docs.log
	@echo "selftest: the document check names each of six broken references"

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each level in
# turn, then the own checks on the final layouts.
signoff:
	bash scripts/signoff.sh

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh
