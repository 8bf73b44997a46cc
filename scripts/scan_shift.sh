#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan: FAIL $*"
  exit 1
}

level=${1:-}
shift || true
case $level in
  mpa_ink)
    default_netlists="build/mpa_ink/final.v"
    options=(--clock core_clk=0 --chain-domain 0-1=0 --high rst_n,scan_en,test_mode)
    ;;
  mpa_top)
    default_netlists="build/mpa_top/final.v build/mpa_ink/final.v"
    options=(--clock core_clk=0 --clock fab_clk=1 --chain-domain 0-17=0 --chain-domain 18=1
             --high core_rst_n,fab_rst_n,scan_en,test_mode)
    ;;
  *)
    fail "usage: scripts/scan_shift.sh mpa_ink|mpa_top [NETLIST...]"
    ;;
esac
netlists=("$@")
if [ ${#netlists[@]} -eq 0 ]; then
  read -r -a netlists <<< "$default_netlists"
fi

# The expected chains come from the same netlists unless TRACE_NETLISTS names others.
read -r -a traced <<< "${TRACE_NETLISTS:-${netlists[*]}}"
for file in "${netlists[@]}" "${traced[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
done

work=build/checks/scan-${WORK_NAME:-$level}
mkdir -p "$work"
start=$SECONDS

# CELL MODELS
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python3 checks/cell_models.py --kit "$kit" --out "$work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "$(tail -1 "$work/cells.log")"

# CHAINS FROM THE NETLIST
trace_arguments=()
for file in "${traced[@]}"; do
  trace_arguments+=(--netlist "$file")
done
python3 checks/scan_chains.py --top "$level" "${trace_arguments[@]}" "${options[@]}" \
  --plusargs "$work/chains.f" --harness "$work/harness.sv" > "$work/trace.log" 2>&1
trace_status=$?
cat "$work/trace.log"
[ $trace_status -eq 0 ] || exit 1

# SHIFT SIMULATION
printf '%s\n' rtl/sim/fakeram_256x64.v rtl/sim/fakeregfile_64x64.v "${netlists[@]}" \
  "$work/harness.sv" checks/scan_shift_tb.sv > "$work/files.f"
tools/simulate.sh scan_shift_tb "$work/files.f" -v "$work/cells.v" -f "$work/chains.f" \
  > "$work/sim.log" 2>&1
status=$?
grep '^scan: ' "$work/sim.log" | grep -v ': PASS$\|: FAIL'
echo "scan: simulation took $((SECONDS - start)) s, log in $work/sim.log"

verdict=$(grep '^scan: \(PASS\|FAIL\)' "$work/sim.log" | tail -1)
if [ $status -ne 0 ] && [ -z "$verdict" ]; then
  tail -5 "$work/sim.log"
  fail "the simulation stopped (exit $status) without a verdict"
fi
[ -n "$verdict" ] || fail "the simulation gave no verdict"
echo "$verdict"
[ "$verdict" = "scan: PASS" ] && [ $status -eq 0 ]
