#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "bound: FAIL $*"
  exit 1
}

# An optional patch is applied to a copy of the RTL, for the faults of the sign-off
# configuration and the check's own test.
patch_file=${1:-}
work=build/checks/bound${patch_file:+-$(basename "$patch_file" .patch)}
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
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -s "$cells" ] || fail "$cells is missing"
{ cat "$work/rtl.f"; printf '%s\n' rtl/sim/fakeram_256x64.v rtl/sim/fakeregfile_64x64.v \
  model/mpa_model.sv tb/mpa_checks.sv tb/mpa_tb.sv; } > "$work/files.f"
while read -r file; do
  [ -s "$file" ] || fail "$file is missing"
done < "$work/files.f"

# RUNS
# The runs of the second bench in the sign-off configurations, with the checks bound
# to every clock-gating cell, mask macro and partition.
runs=("+test=mask +test_pins" "+test=config +seed=1 +test_pins" "+test=core_reset +test_pins" "+test=write_wait")
failed=0
for index in "${!runs[@]}"; do
  log=$work/run$index.log
  # shellcheck disable=SC2086
  timeout 300 tools/simulate.sh mpa_tb "$work/files.f" -v "$cells" ${runs[$index]} +bound_figures +period_ns="$period" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -qiE 'assertion failed|BENCH FAIL|error' "$log"; then
    echo "bound: ${runs[$index]} passed"
  else
    failed=$((failed + 1))
    first=$(grep -iE -m1 'assertion failed|BENCH FAIL|error' "$log")
    echo "bound: ${runs[$index]} failed (exit $status): ${first:-no BENCH PASS line}"
  fi
done
echo "bound: ${#runs[@]} runs in $((SECONDS - start)) s, logs in $work"
[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs"

# MASK WRITE WAITS
# Each partition's checker prints its words and longest wait at the end of a run.
figures=$(cat "$work"/run*.log | grep -c '^bound: ink')
[ "$figures" -eq $((8 * ${#runs[@]})) ] || fail "$figures of $((8 * ${#runs[@]})) partition checkers reported"
cat "$work"/run*.log | awk '/^bound: ink/ { words += $5; if ($9 > longest) longest = $9; off += $14 }
  END { printf "bound: %d mask words written, longest wait %d cycles along a line (at most 3), %d words off a line\n", words, longest, off }'
echo "bound: PASS"
