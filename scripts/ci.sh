#!/bin/bash
# Runs the CI steps in lanes side by side, goes on after a failure, prints each
# step's result in the order of the list below and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# STEPS
# Lane, name and command. A lane runs its steps one after another, and the lanes
# run side by side. The make steps share the build folder and feed each other,
# so they keep to one lane in this order: macros and slvt read every netlist
# that the flow steps before them wrote. The partition's flow runs through global
# placement, with its equivalence proof against the RTL, and the wide top's through
# placement and global route on the partition's views.
steps=(
  "bench-top bench-top signoff run signoff/mpa_top.toml --only lock,design,bench,coverage --out build/ci/signoff-top"
  "bench-ink bench-ink signoff run signoff/mpa_ink.toml --only lock,design,bench --out build/ci/signoff-ink"
  "mutants mutants-top signoff run signoff/mpa_top.toml --only mutants --out build/ci/mutants-top"

  "make flow-ink make ink-ci"
  "make floorplan-ink make check-floorplan"
  "make early-ink signoff run signoff/mpa_ink.toml --early build/mpa_ink/place.def --out build/ci/early-ink"

  "make synth-top make top-synth"
  "make early-top signoff run signoff/mpa_top.toml --early build/mpa_top/synth.v --out build/ci/early-top"
  "make place-wide make wide-place"
  "make early-wide signoff run signoff/mpa_wide.toml --early build/mpa_wide/place.def --out build/ci/early-wide"
  "make floorplan-wide make check-floorplan-wide"
  "make selftest-wide make check-selftest-wide"

  "make macros make check-macros"
  "make slvt make check-slvt-ci"
  "make reset make check-reset"
  "make bound make check-bound"
  "make scan-ink make check-scan-ink SCAN_INK_NETLIST=build/mpa_ink/place.v"
  "make selftest make check-selftest"
  "make docs make check-docs check-selftest-docs"
)

# Each step leaves its exit status and seconds in NAME.result beside its log. A
# step without a result counts as failed.
run_lane() {
  local lane=$1 line step_lane name command words start
  for line in "${steps[@]}"; do
    read -r step_lane name command <<< "$line"
    [ "$step_lane" = "$lane" ] || continue
    read -r -a words <<< "$command"
    start=$SECONDS
    "${words[@]}" < /dev/null > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.result"
  done
}

# LANES
lanes=()
declare -A members
for line in "${steps[@]}"; do
  read -r lane name command <<< "$line"
  rm -f "build/ci/$name.result"
  [ -n "${members[$lane]:-}" ] || lanes+=("$lane")
  members[$lane]+=" $name"
done
for lane in "${lanes[@]}"; do
  echo "ci: lane $lane:${members[$lane]}"
done

# Each lane gets a process group of its own, so that an interrupt stops the
# tools under it too.
lane_groups=()
trap 'kill -TERM -- "${lane_groups[@]/#/-}" 2> /dev/null; exit 1' INT TERM
start=$SECONDS
set -m
for lane in "${lanes[@]}"; do
  run_lane "$lane" &
  lane_groups+=($!)
done
set +m
wait
echo "ci: lanes done in $((SECONDS - start)) s"

# RESULTS
passed=0
failed=0
failures=()
for line in "${steps[@]}"; do
  read -r lane name command <<< "$line"
  log=build/ci/$name.log
  status=none
  seconds=0
  [ -s "build/ci/$name.result" ] && read -r status seconds < "build/ci/$name.result"
  echo "=== $name: $command"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "--- $name passed in $seconds s"
    continue
  fi
  failed=$((failed + 1))
  failures+=("$name")
  if [ "$status" = none ]; then
    echo "--- $name FAILED without a result; last lines of $log:"
  else
    echo "--- $name FAILED (exit $status) in $seconds s; last lines of $log:"
  fi
  tail -25 "$log" 2> /dev/null
done

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
