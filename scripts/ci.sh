#!/bin/bash
# Runs each CI step, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log"
  fi
}

# FUNCTION
step bench-top signoff run signoff/mpa_top.toml --only lock,design,bench,coverage --out build/ci/signoff-top
step bench-ink signoff run signoff/mpa_ink.toml --only lock,design,bench --out build/ci/signoff-ink
step mutants-top signoff run signoff/mpa_top.toml --only mutants --out build/ci/mutants-top

# PARTITION FLOW AND EQUIVALENCE
step flow-ink make ink-ci
step floorplan-ink make check-floorplan
step early-ink signoff run signoff/mpa_ink.toml --early build/mpa_ink/place.def --out build/ci/early-ink

# TOP
step synth-top make top-synth
step early-top signoff run signoff/mpa_top.toml --early build/mpa_top/synth.v --out build/ci/early-top

# OWN CHECKS
step macros make check-macros
step slvt make check-slvt-ci
step reset make check-reset
step bound make check-bound
step scan-ink make check-scan-ink SCAN_INK_NETLIST=build/mpa_ink/place.v
step selftest make check-selftest

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
