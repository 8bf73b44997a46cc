#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "bench-run: FAIL $*"
  exit 1
}

# One run of a bench of the top on the RTL in the simulator, given by its plusargs
# (+test=limiter), for the faults of the sign-off configuration. --top names another
# bench than the design's, in tb/NAME.sv; --patch applies a patch to a copy of the
# RTL first, for a check's own test.
bench=mpa_tb
patch_file=
while [ $# -gt 0 ]; do
  case $1 in
    --top) [ $# -gt 1 ] || fail "--top needs a name"; bench=$2; shift 2 ;;
    --patch) [ $# -gt 1 ] || fail "--patch needs a file"; patch_file=$2; shift 2 ;;
    *) break ;;
  esac
done
[ $# -gt 0 ] || fail "no plusargs given"
name=$(printf '%s' "$*" | tr -cs 'A-Za-z0-9' '_')
[ "$bench" = mpa_tb ] || name=_${bench}${name}
[ -z "$patch_file" ] || name=${name}_$(basename "$patch_file" .patch)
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
[ -s "$work/files.f" ] || fail "no RTL files listed"
if [ -n "$patch_file" ]; then
  [ -s "$patch_file" ] || fail "$patch_file is missing"
  mkdir -p "$work/copy"
  while read -r file; do
    mkdir -p "$work/copy/$(dirname "$file")"
    cp "$file" "$work/copy/$file" || fail "$file is missing"
  done < "$work/files.f"
  patch -s -p1 -d "$work/copy" < "$patch_file" > "$work/patch.log" 2>&1 \
    || fail "$patch_file does not apply: $(head -1 "$work/patch.log")"
  sed -i "s|^|$work/copy/|" "$work/files.f"
fi
printf '%s\n' rtl/sim/fakeram_256x64.v rtl/sim/fakeregfile_64x64.v model/mpa_model.sv "tb/$bench.sv" >> "$work/files.f"
while read -r file; do
  [ -s "$file" ] || fail "$file is missing"
done < "$work/files.f"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -s "$cells" ] || fail "$cells is missing"

# RUN
log=$work/run.log
timeout 300 tools/simulate.sh "$bench" "$work/files.f" -v "$cells" "$@" +period_ns="$period" > "$log" 2>&1
status=$?
echo "bench-run: $* in $((SECONDS - start)) s, log in $log"
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -qiE 'assertion failed|BENCH FAIL|error' "$log"; then
  echo "bench-run: PASS"
  exit 0
fi
grep -E '^MISS|misses in test' "$log"
fail "$* (exit $status): $(grep -iE -m1 'assertion failed|BENCH FAIL|error' "$log" || echo 'no BENCH PASS line')"
