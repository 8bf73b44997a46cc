#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "reset: FAIL $*"
  exit 1
}

# An optional patch is applied to a copy of the RTL, for the check's own test.
patch_file=${1:-}
work=build/checks/reset${patch_file:+-$(basename "$patch_file" .patch)}
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# SOURCES
python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"]))
print(design["clocks"][0]["period_ns"], file=sys.stderr)' \
  designs/mpa_top.json > "$work/rtl.f" 2> "$work/period.txt" || fail "designs/mpa_top.json cannot be read"
period=$(cat "$work/period.txt")
[ -s "$work/rtl.f" ] || fail "no RTL files listed"
if [ -n "$patch_file" ]; then
  [ -s "$patch_file" ] || fail "$patch_file is missing"
  mkdir -p "$work/copy"
  while read -r file; do
    mkdir -p "$work/copy/$(dirname "$file")"
    cp "$file" "$work/copy/$file" || fail "$file is missing"
  done < "$work/rtl.f"
  patch -s -p1 -d "$work/copy" < "$patch_file" > "$work/patch.log" 2>&1 \
    || fail "$patch_file does not apply: $(head -1 "$work/patch.log")"
  sed -i "s|^|$work/copy/|" "$work/rtl.f"
fi
while read -r file; do
  [ -s "$file" ] || fail "$file is missing"
done < "$work/rtl.f"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -s "$cells" ] || fail "$cells is missing"
{ cat "$work/rtl.f"; printf '%s\n' rtl/sim/fakeram_256x64.v rtl/sim/fakeregfile_64x64.v checks/reset_tb.sv; } > "$work/files.f"

# SIMULATION
# The clock gates are the kit's cell, so its sequential models come in as a library.
tools/simulate.sh reset_tb "$work/files.f" -v "$cells" +period_ns="$period" > "$work/sim.log" 2>&1
status=$?
grep '^reset: ' "$work/sim.log" | grep -v ': PASS$\|: FAIL'
echo "reset: simulation took $((SECONDS - start)) s, log in $work/sim.log"

verdict=$(grep '^reset: \(PASS\|FAIL\)' "$work/sim.log" | tail -1)
if [ -z "$verdict" ]; then
  tail -5 "$work/sim.log"
  fail "the simulation stopped (exit $status) without a verdict"
fi
echo "$verdict"
[ "$verdict" = "reset: PASS" ] && [ $status -eq 0 ]
