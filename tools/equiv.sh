#!/bin/bash
set -euo pipefail
stage=$1
netlist=$2

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$BUILD")/equiv/$stage
rm -rf "$work" "$work.pass"
mkdir -p "$work/in"

libraries=()
for file in $LIBERTY; do libraries+=(--lib "$file"); done

# REFERENCE
removed=()
if [ "$stage" != synth ]; then removed=(--remove-port scan_out); fi
gatesyn ref --top ppe -G "LANES=$LANES" "${libraries[@]}" "${removed[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"
cp -r "$BUILD/1_synth.stages" "$work/in/stages"

# JOB
quoted=$(printf "'%s', " $LIBERTY)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'ppe'"
  echo "verilog_design2_top: 'ppe'"
  echo "liberty_files: [${quoted%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'ring_clk']"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  if [ "$stage" != synth ]; then echo "constants: {scan_en: 0}"; fi
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# CHECK
# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence of $stage: exit $status, see $work/eqcheck.out" >&2
  exit 1
fi
touch "$work.pass"
