#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff-own
mkdir -p "$logs"

passed=()
failed=()

step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(SIGNOFF [A-Z]+|[a-z-]+: (PASS|FAIL))' "$log" | tail -1)
  echo "${verdict:-(no verdict line)} [exit $status, $((SECONDS - start)) s, $log]"
  # The sign-off command exits 0 on OPEN and PARTIAL, which are not a pass.
  if [ $status -eq 0 ] && { [ -z "$verdict" ] || [[ $verdict =~ ^[a-z-]+:\ PASS ]] || [[ $verdict == "SIGNOFF PASS"* ]]; }; then
    passed+=("$name")
    return 0
  fi
  [ $status -eq 0 ] || tail -15 "$log"
  failed+=("$name")
  return 1
}

skip() {
  echo "=== $1: not run, $2"
  failed+=("$1(not run)")
}

# BUILD
# Each level from its sources to GDS. Make rebuilds a stage only when the content
# of one of its inputs has changed, so a clean checkout builds everything. The
# metal-only ECO stage of the partition (make ink-eco) is kept for later fixes and
# is not part of this run.
ink_built=0
top_built=0
wide_built=0
step build-ink make ink-final ink-gds ink-views && ink_built=1
if [ $ink_built -eq 1 ]; then
  step build-top make top-final top-gds top-views && top_built=1
  step build-wide make wide-final wide-gds wide-views && wide_built=1
else
  skip build-top "the partition did not build"
  skip build-wide "the partition did not build"
fi

# The partition is release 1.4's layout, which the scripts that the tops share with it
# must not move.
step layouts-1.4 make --no-print-directory check-layouts

# SIGN-OFF COMMAND
# One whole run at a time, the partition before the top that uses its views.
if [ $ink_built -eq 1 ]; then
  step signoff-ink signoff run signoff/mpa_ink.toml
else
  skip signoff-ink "the partition did not build"
fi
if [ $top_built -eq 1 ]; then
  step signoff-top signoff run signoff/mpa_top.toml
else
  skip signoff-top "the top did not build"
fi
if [ $wide_built -eq 1 ]; then
  step signoff-wide signoff run signoff/mpa_wide.toml
else
  skip signoff-wide "the wide top did not build"
fi

# OWN CHECKS
# These run whatever the builds gave, and fail on any file that is missing.
final_netlists="build/mpa_ink/final.v build/mpa_top/final.v build/mpa_wide/final.v"
step macros make --no-print-directory check-macros NETLISTS="$final_netlists"
step floorplan-ink make --no-print-directory -o build/mpa_ink/final.def check-floorplan INK_FLOORPLAN_DEF=build/mpa_ink/final.def
step floorplan-top make --no-print-directory check-floorplan-top TOP_FLOORPLAN_DEF=build/mpa_top/final.def
step floorplan-wide make --no-print-directory check-floorplan-wide WIDE_FLOORPLAN_DEF=build/mpa_wide/final.def
step scan-ink bash scripts/scan_shift.sh mpa_ink build/mpa_ink/final.v
step scan-top bash scripts/scan_shift.sh mpa_top build/mpa_top/final.v build/mpa_ink/final.v
step scan-wide env WORK_NAME=mpa_wide bash scripts/scan_shift.sh mpa_top build/mpa_wide/final.v build/mpa_ink/final.v
step reset bash scripts/reset_check.sh
step bound bash scripts/bound_check.sh
step slvt python3 checks/slvt.py $final_netlists
step channels tclsh checks/channels.tcl build/mpa_top/final.def build/mpa_ink/views/mpa_ink.lef mpa_ink
step channels-wide tclsh checks/channels.tcl build/mpa_wide/final.def build/mpa_ink/views/mpa_ink.lef mpa_ink
step ir python3 checks/ir_shares.py build/signoff
step ir-wide python3 checks/ir_shares.py build/signoff signoff mpa_wide
step flat-timing make --no-print-directory -o build/mpa_top/final.def -o build/mpa_ink/final.def top-flat
step flat-timing-wide make --no-print-directory wide-flat
step input-arrival make --no-print-directory ink-input-arrival
step input-arrival-wide make --no-print-directory ink-input-arrival TOP_BUILD=build/mpa_wide ARRIVAL_DIR=build/mpa_wide/input_arrival
step pin-order make --no-print-directory check-pin-order
step spare-clocks make --no-print-directory spare-clocks
step handoff make --no-print-directory handoff

echo "signoff: ${#passed[@]} passed, ${#failed[@]} failed${failed[*]:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
