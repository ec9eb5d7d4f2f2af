#!/usr/bin/env bash
# Equivalence of a layout netlist to the RTL
set -euo pipefail

level=$1
netlist=$2
stages=$3
libs=$4
out=$5
shift 5

# Work in the real folder, with the inputs one folder below, as the checker asks
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done

echo "equiv: reference of $level from the RTL, without its scan outputs"
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

echo "equiv: netlist without its scan outputs"
python3 scripts/drop_port.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equiv: checking"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -5 "$work/run.log" | sed 's/^/equiv: /'
case $status in
  0) echo "equiv: $level equal to its RTL" ;;
  1) echo "equiv: $level differs from its RTL, see $work/run.log"; exit 1 ;;
  *) echo "equiv: no answer (exit $status), see $work/run.log"; exit 1 ;;
esac
