#!/bin/bash
# Usage: equivalence.sh TOP NETLIST STAGES WORK MACROS RTL...
set -euo pipefail
top=$1 netlist=$2 stages=$3 work=$4 macros=$5
shift 5

libs=$(tclsh <<TCL
source flow/common/asap7.tcl
puts [join [concat [asap7_cell_libs SS] [asap7_macro_files {$macros} lib]] " "]
TCL
)

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder of WORK with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference from the RTL, and the netlist, both without the scan outputs
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@" > "$work/ref.log" 2>&1
sed -e '/^ *scan_out,$/d' -e 's/^ *output \(\[[0-9]*:0\] \)\?scan_out;/wire \1scan_out;/' \
  "$netlist" > "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

# EQUIV_RESET (such as rst_n=0) starts both designs from that reset, held for
# EQUIV_RESET_CYCLES ticks. A netlist whose register replaces another by a
# different structure (a spare flop with its reset made in gates) is related
# to the RTL only from a reset.
reset_lines=""
if [ -n "${EQUIV_RESET:-}" ]; then
  reset_lines="reset: {${EQUIV_RESET/=/: }}
reset_cycles: ${EQUIV_RESET_CYCLES:-4}"
fi

liberty=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 6
budget_wall_s: ${EQUIV_BUDGET_S:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
if [ -n "$reset_lines" ]; then
  echo "$reset_lines" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
