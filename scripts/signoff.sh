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
# of one of its inputs has changed, so a clean checkout builds everything.
ink_built=0
top_built=0
step build-ink make ink-final ink-gds ink-views && ink_built=1
if [ $ink_built -eq 1 ]; then
  step build-top make top-final top-gds && top_built=1
else
  skip build-top "the partition did not build"
fi

# BASE
# Release 1.3's base layouts must equal release 1.2.1's, by the committed digests.
step base make --no-print-directory check-base

# RELEASE 1.3 ECO
# The partition's metal-only ECO on its base layout, its views, and the top's base
# database with the ECO'd partitions merged in. The top's layout is never rebuilt here.
ink_eco=build/mpa_ink_eco
top_eco=build/mpa_top_eco
ink_eco_built=0
top_eco_built=0
if [ $top_built -eq 1 ]; then
  step build-ink-eco make ink-eco ink-eco-synth ink-eco-views && ink_eco_built=1
else
  skip build-ink-eco "the base did not build"
fi
if [ $ink_eco_built -eq 1 ]; then
  step build-top-eco make top-eco-gds top-eco-views && top_eco_built=1
else
  skip build-top-eco "the partition's ECO did not build"
fi

# PATCHED TOP ECO
# A change made by ECO on the top's frozen RTL brings patches in eco/ and a sign-off
# configuration of its own. Release 1.3's change stands in rtl/ and brings none.
eco_patches=(eco/*.patch)
eco_built=0
if [ -e "${eco_patches[0]}" ]; then
  if [ $top_built -eq 1 ]; then
    step build-eco make top-eco && eco_built=1
  else
    skip build-eco "the top did not build"
  fi
else
  echo "=== eco: no patch in eco/, so no ECO is built or signed off"
fi

# SIGN-OFF COMMAND
# One whole run at a time, the partition before the top that uses its views. Both
# configurations sign off the ECO'd layouts.
if [ $ink_eco_built -eq 1 ]; then
  step signoff-ink signoff run signoff/mpa_ink.toml
else
  skip signoff-ink "the partition's ECO did not build"
fi
if [ $top_eco_built -eq 1 ]; then
  step signoff-top signoff run signoff/mpa_top.toml
else
  skip signoff-top "the top's merged GDS did not build"
fi

if [ -e "${eco_patches[0]}" ]; then
  if [ $eco_built -eq 1 ]; then
    step signoff-eco signoff run signoff/mpa_top_eco.toml
  else
    skip signoff-eco "the ECO did not build"
  fi
fi

# OWN CHECKS
# These run whatever the builds gave, and fail on any file that is missing. Where
# they read the partition they read the ECO's layout and views. The top's floorplan
# stays with the base views that its layout was built from.
final_netlists="$ink_eco/final.v build/mpa_top/final.v"
step eco-masks make --no-print-directory ink-eco-masks
step eco-equiv make --no-print-directory ink-eco-equiv
step macros make --no-print-directory check-macros NETLISTS="$final_netlists"
step floorplan-ink make --no-print-directory -o $ink_eco/final.def check-floorplan INK_FLOORPLAN_DEF=$ink_eco/final.def
step floorplan-top make --no-print-directory check-floorplan-top TOP_FLOORPLAN_DEF=build/mpa_top/final.def
step scan-ink bash scripts/scan_shift.sh mpa_ink $ink_eco/final.v
step scan-top bash scripts/scan_shift.sh mpa_top build/mpa_top/final.v $ink_eco/final.v
step reset bash scripts/reset_check.sh
step bound bash scripts/bound_check.sh
step slvt python3 checks/slvt.py $final_netlists
step channels tclsh checks/channels.tcl build/mpa_top/final.def $ink_eco/views/mpa_ink.lef mpa_ink
step ir python3 checks/ir_shares.py build/signoff
step flat-timing make --no-print-directory -o build/mpa_top/final.def top-eco-flat
step input-arrival make --no-print-directory -o build/mpa_top/final.def top-eco-arrival
step pin-order make --no-print-directory check-pin-order INK_BUILD=$ink_eco
step spare-clocks make --no-print-directory spare-clocks SPARE_INK_BUILD=$ink_eco
step handoff make --no-print-directory handoff

echo "signoff: ${#passed[@]} passed, ${#failed[@]} failed${failed[*]:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
