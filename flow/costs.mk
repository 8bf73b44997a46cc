# COSTS OF A FINISHED BUILD
# Cell kinds, repeater chains and power by group, read from a build folder that is
# only read, such as a release's, and the power goals derived from them. Results go
# to COSTS_OUT.
COSTS_BUILD ?= build
COSTS_OUT ?= build/costs
COSTS_SIGNOFF ?= $(COSTS_BUILD)/signoff
# The top to read, the L or the wide outline (mpa_wide), from its build and sign-off folders
COSTS_TOP ?= mpa_top
costs_lefs = $(foreach vt,R L SL,--lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Sign-off adds the specification's macro power to the Liberty figures: four
# 256x64 at 3.0 mW and two 64x64 at 1.5 mW in each partition.
COSTS_STATED_MW := 15.0

# Plan figures and spare mixes for the goals
COSTS_HOLD := 443 150
COSTS_REPEATERS := 14014 11000
COSTS_TOP_CELLS := 21207 18200
COSTS_PARTITION_SPARES := INVx2=20 BUFx4f=10 NAND2xp5=20 NOR2xp33=20 AOI22xp5=15 OAI22xp5=15 AO21x1=10 XOR2xp5=5 SDFHx1=10
COSTS_TOP_SPARES := INVx2=25 BUFx4f=15 NAND2xp5=25 NOR2xp33=25 AOI22xp5=15 OAI22xp5=15 AO21x1=10 SDFHx1=20
costs_rvt = $(foreach spare,$(1),$(subst =,_ASAP7_75t_R=,$(spare)))

.PHONY: costs costs-cells costs-chains costs-power costs-goals
costs: costs-cells costs-chains costs-power costs-goals

costs-cells:
	@mkdir -p $(COSTS_OUT)
	for level in mpa_ink $(COSTS_TOP); do \
	  ODB=$(COSTS_BUILD)/$$level/final.odb $(call run_layout,scripts/cell_kinds.tcl,$(COSTS_OUT)/cells_$$level.log) > /dev/null 2>&1 \
	    || { tail -5 $(COSTS_OUT)/cells_$$level.log; exit 1; }; \
	  echo "$$level"; grep '^cells:' $(COSTS_OUT)/cells_$$level.log; \
	done

# Top repeaters and partition hold cells, each walked back to the start of its chain
costs-chains:
	@mkdir -p $(COSTS_OUT)
	python3 scripts/repeater_chains.py --def $(COSTS_BUILD)/$(COSTS_TOP)/final.def $(costs_lefs) \
	  --lef $(COSTS_BUILD)/mpa_ink/views/mpa_ink.lef --groups 20 --list $(COSTS_OUT)/top_repeaters.tsv \
	  | tee $(COSTS_OUT)/chains_top.txt
	python3 scripts/repeater_chains.py --def $(COSTS_BUILD)/mpa_ink/final.def $(costs_lefs) \
	  --lef $(ASAP7_LEF_DIR)/fakeram_256x64.lef --lef $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef \
	  --kind hold --list $(COSTS_OUT)/ink_hold.tsv | tee $(COSTS_OUT)/chains_ink_hold.txt

costs-power: costs-chains
	python3 scripts/power_groups.py --instances $(COSTS_SIGNOFF)/mpa_ink/power/instances.tsv \
	  --stated-mw $(COSTS_STATED_MW) --classes $(COSTS_OUT)/ink_hold.tsv | tee $(COSTS_OUT)/power_ink.txt
	python3 scripts/power_groups.py --instances $(COSTS_SIGNOFF)/$(COSTS_TOP)/power/instances.tsv \
	  --skip '^u_ink' --classes $(COSTS_OUT)/top_repeaters.tsv | tee $(COSTS_OUT)/power_top.txt

costs-goals: costs-chains
	python3 scripts/power_goals.py --signoff $(COSTS_SIGNOFF) --top $(COSTS_TOP) --stated-mw $(COSTS_STATED_MW) \
	  --hold-list $(COSTS_OUT)/ink_hold.tsv --repeater-list $(COSTS_OUT)/top_repeaters.tsv \
	  --hold $(COSTS_HOLD) --repeaters $(COSTS_REPEATERS) --top-cells $(COSTS_TOP_CELLS) \
	  --partition-spares "$(call costs_rvt,$(COSTS_PARTITION_SPARES))" \
	  --top-spares "$(call costs_rvt,$(COSTS_TOP_SPARES))" | tee $(COSTS_OUT)/goals.txt

# STAGE POWER
# The top's own power on a stage's database with global-route estimates, at TT, with the
# workload activity of a sign-off run (the same file for every layout compared).
POWER_STAGE ?= repair
POWER_ACTIVITY ?= $(COSTS_SIGNOFF)/mpa_top/activity/activity.tcl
.PHONY: stage-power
stage-power:
	@test -f $(POWER_ACTIVITY) || { echo "stage-power: no activity file $(POWER_ACTIVITY)"; exit 1; }
	BUILD_DIR=$(TOP_BUILD) INK_LEF=$(TOP_ABSTRACT) INK_LIB=$(TOP_VIEWS)/mpa_ink_SS.lib STAGE=$(POWER_STAGE) \
	  ACTIVITY=$(POWER_ACTIVITY) $(call run_layout,scripts/stage_power.tcl,$(TOP_BUILD)/logs/power_$(POWER_STAGE).log) > /dev/null 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/power_$(POWER_STAGE).log; exit 1; }
	@sed -n '/^Group/,/^power: own/p' $(TOP_BUILD)/logs/power_$(POWER_STAGE).log

# REPEATER SIZES
# Least-energy buffer for each stage length and load, and for each egress run of the
# finished top, timed at SS on placement estimates. The limits are derived in the
# integration notes, under Repeater plan. The table is committed.
SIZES_OUT ?= $(COSTS_OUT)/sizes
SIZES_TABLE ?= doc/repeater_sizes.inc
SIZES_SLEW := 150
SIZES_REPAIR_FACTOR := 1.25
SIZES_TRUNK_FACTOR := 1.10
SIZES_EGRESS_FACTOR := 1.50
sizes_tt_lib = $(ASAP7_LEF_DIR)/../lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

.PHONY: repeater-sizes
repeater-sizes: scripts/repeater_sizes.tcl scripts/repeater_sizes.py
	@mkdir -p $(SIZES_OUT)
	python3 scripts/repeater_sizes.py runs --def $(COSTS_BUILD)/$(COSTS_TOP)/final.def $(costs_lefs) \
	  --lef $(COSTS_BUILD)/mpa_ink/views/mpa_ink.lef --rc $(ASAP7_LEF_DIR)/../setRC.tcl --out $(SIZES_OUT)/egress_runs.tsv
	rm -f $(SIZES_OUT)/sizes.tsv
	WORK_DIR=$(SIZES_OUT) EGRESS_RUNS=$(SIZES_OUT)/egress_runs.tsv \
	  $(call run_layout,scripts/repeater_sizes.tcl,$(SIZES_OUT)/sizes.log) > /dev/null 2>&1 \
	  || { tail -20 $(SIZES_OUT)/sizes.log; exit 1; }
	@$(call check_layout_log,$(SIZES_OUT)/sizes.log)
	@test -s $(SIZES_OUT)/sizes.tsv || { echo "sizes: no sweep in $(SIZES_OUT)"; exit 1; }
	python3 scripts/repeater_sizes.py table --sweep $(SIZES_OUT)/sizes.tsv --runs $(SIZES_OUT)/egress_runs.tsv \
	  --liberty $(sizes_tt_lib) --slew-limit $(SIZES_SLEW) --repair-factor $(SIZES_REPAIR_FACTOR) \
	  --trunk-factor $(SIZES_TRUNK_FACTOR) --egress-factor $(SIZES_EGRESS_FACTOR) --out $(SIZES_TABLE) > /dev/null
	python3 scripts/repeater_sizes.py classes --def $(COSTS_BUILD)/$(COSTS_TOP)/final.def $(costs_lefs) \
	  --lef $(COSTS_BUILD)/mpa_ink/views/mpa_ink.lef | tee $(SIZES_OUT)/classes.txt

# INGRESS POWER
# The in_data ingress from each port through t1_data and px_data to its partition pin,
# and the switching of the port-driven nets, which no instance carries in sign-off's
# figure, at the power corner of sign-off (SS, 0.63 V). INGRESS_DEF names the layout that
# the sign-off run read.
INGRESS_DEF ?= $(COSTS_BUILD)/$(COSTS_TOP)/final.def
INGRESS_LABEL ?= $(notdir $(abspath $(COSTS_BUILD)))
.PHONY: costs-ingress
costs-ingress:
	@mkdir -p $(COSTS_OUT)
	python3 scripts/ingress_power.py --def $(INGRESS_DEF) $(costs_lefs) --lef $(COSTS_BUILD)/mpa_ink/views/mpa_ink.lef \
	  --spef $(COSTS_SIGNOFF)/$(COSTS_TOP)/parasitics/SS.spef --vdd 0.63 --activity $(COSTS_SIGNOFF)/$(COSTS_TOP)/activity/activity.tcl \
	  --power-tcl $(COSTS_SIGNOFF)/$(COSTS_TOP)/power/power.tcl --instances $(COSTS_SIGNOFF)/$(COSTS_TOP)/power/instances.tsv \
	  --label $(INGRESS_LABEL) --bits $(COSTS_OUT)/ingress_bits.tsv | tee $(COSTS_OUT)/ingress.txt
