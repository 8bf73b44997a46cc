# OWN CHECKS
# Each prints its verdict and exits non-zero on a miss or when it cannot run.
NETLISTS ?= $(wildcard build/mpa_ink/synth.v build/mpa_ink/place.v build/mpa_ink/final.v build/mpa_top/synth.v build/mpa_top/place.v build/mpa_top/final.v)
CHECK_BUILD := build/checks
run_floorplan_check = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init

.PHONY: check-macros check-floorplan check-selftest

check-macros:
	tclsh checks/macros.tcl $(NETLISTS)

check-floorplan: build/mpa_ink/place.def
	LEVEL=mpa_ink DEF=build/mpa_ink/place.def $(run_floorplan_check) checks/floorplan.tcl \
	  | grep '^floorplan' ; exit $${PIPESTATUS[0]}

# Each check must fail on a known bad input.
check-selftest: build/mpa_ink/place.def
	@mkdir -p $(CHECK_BUILD)
	! tclsh checks/macros.tcl tests/cases/withdrawn_macro.v
	DEF=build/mpa_ink/place.def BAD_DEF=$(CHECK_BUILD)/bad_place.def \
	  $(run_floorplan_check) tests/cases/floorplan_fault.tcl > $(CHECK_BUILD)/fault.log 2>&1
	! LEVEL=mpa_ink DEF=$(CHECK_BUILD)/bad_place.def $(run_floorplan_check) checks/floorplan.tcl \
	  > $(CHECK_BUILD)/bad_floorplan.log 2>&1
	grep -q 'floorplan: FAIL' $(CHECK_BUILD)/bad_floorplan.log
	@echo "selftest: both checks fail on their bad inputs"

.PHONY: ci
ci:
	bash scripts/ci.sh
