#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "bench-run: FAIL $*"
  exit 1
}

# One run of the top's bench on the RTL in the simulator, given by its plusargs
# (+test=limiter), for the faults of the sign-off configuration.
[ $# -gt 0 ] || fail "no plusargs given"
name=$(printf '%s' "$*" | tr -cs 'A-Za-z0-9' '_')
work=build/checks/bench${name}
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# SOURCES
python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"]))
print(design["clocks"][0]["period_ns"], file=sys.stderr)' \
  designs/mpa_top.json > "$work/files.f" 2> "$work/period.txt" || fail "designs/mpa_top.json cannot be read"
period=$(cat "$work/period.txt")
printf '%s\n' rtl/sim/fakeram_256x64.v rtl/sim/fakeregfile_64x64.v model/mpa_model.sv tb/mpa_tb.sv >> "$work/files.f"
while read -r file; do
  [ -s "$file" ] || fail "$file is missing"
done < "$work/files.f"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -s "$cells" ] || fail "$cells is missing"

# RUN
log=$work/run.log
timeout 300 tools/simulate.sh mpa_tb "$work/files.f" -v "$cells" "$@" +period_ns="$period" > "$log" 2>&1
status=$?
echo "bench-run: $* in $((SECONDS - start)) s, log in $log"
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -qiE 'assertion failed|BENCH FAIL|error' "$log"; then
  echo "bench-run: PASS"
  exit 0
fi
grep -E '^MISS|misses in test' "$log"
fail "$* (exit $status): $(grep -iE -m1 'assertion failed|BENCH FAIL|error' "$log" || echo 'no BENCH PASS line')"
