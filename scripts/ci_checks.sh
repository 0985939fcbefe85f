#!/usr/bin/env bash
# Runs every check of a landing and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build/ppe}"
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
begin=$(date +%s)

# Each step appends its verdict and time to its lane's results, and its output to the lane's log.
step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$(date +%s)
  local verdict=PASS
  "$@" || verdict=FAIL
  printf '%s\t%d\t%s\n' "$verdict" $(( $(date +%s) - start )) "$name" >> "$results"
}

signoff_verdict() {
  # signoff exits 0 on PASS, OPEN and PARTIAL; FAIL and ERROR exit non-zero.
  signoff run signoff/ppe.toml "$@"
}

# SOURCES
# Every patched copy is made once, before the lanes, which then only read them.
results=$logs/sources.tsv
{
  step "model and script tests" python3 -m pytest tests -q
  step "ECO 1 sources" make eco1-src
  step "grade sources" make grade-src
  step "derivative sources" make l4-src
  step "revision sources" make eco2-src
  step "deeper derivative sources" make s128-src
} > "$logs/sources.log" 2>&1

# SIGN-OFF CHECKS OF THE SOURCES
# Lock, design, bench, coverage and mutants of every configuration, in three lanes: 1.0 and 2.1, the
# ECO, the grade (its bench at 909 ps) and the four-lane derivative, and the deeper derivative alone.
source_checks() {
  results=$logs/source_checks.tsv
  step "sign-off lock, design, bench, coverage, mutants" signoff_verdict --only lock,design,bench,coverage,mutants
  step "revision sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/ppe_l4_eco2.toml --only lock,design,bench,coverage,mutants
}

copy_checks() {
  results=$logs/copy_checks.tsv
  step "ECO 1 sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/ppe_eco1.toml --only lock,design,bench,coverage,mutants
  step "grade sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/ppe_1100.toml --only lock,design,bench,coverage,mutants
  step "derivative sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/ppe_l4.toml --only lock,design,bench,coverage,mutants
}

s128_checks() {
  results=$logs/s128_checks.tsv
  step "deeper derivative sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/ppe_s128.toml --only lock,design,bench,coverage,mutants
}

# FLOWS
# 1.0 and the deeper derivative through placement with both proofs, their floorplan, scan, spare and
# rail checks and early sign-off on each placed design; the grade and the four-lane derivative to their
# synthesized netlists, with early sign-off on each. The four-lane derivative's layout and 2.1's plan
# run in make signoff.
flows() {
  results=$logs/flows.tsv
  local s128_build=build/ppe_s128
  local s128_settings=(--settings flow/setup.tcl --settings flow_s128/settings.tcl)
  step "idle clock gates" make gate-idle BUILD="$build"
  step "flow to placement with equivalence" make ci-flow BUILD="$build"
  step "floorplan and scan targets" python3 scripts/check_floorplan.py --chains "$build"
  step "scan shift through every chain" python3 scripts/scan_shift_sim.py "$build"
  step "early sign-off on the placed design" signoff_verdict --early "$build/4_place.def"
  step "deeper derivative idle clock gates" make s128-gate-idle
  step "deeper derivative flow to placement with equivalence" make s128-ci-flow
  step "deeper derivative floorplan and scan targets" \
    python3 scripts/check_floorplan.py --chains "${s128_settings[@]}" --utilization-tolerance 0.01 "$s128_build"
  step "deeper derivative spare islands" \
    python3 scripts/check_spares.py "${s128_settings[@]}" --def "$s128_build/4_place.def" "$s128_build"
  step "deeper derivative rails with a via up" make s128-rails
  step "deeper derivative shift through every chain" python3 scripts/scan_shift_sim.py "$s128_build"
  step "deeper derivative early sign-off on the placed design" \
    signoff run signoff/ppe_s128.toml --early "$s128_build/4_place.def"
  step "grade synthesis" make grade-synth
  step "grade early sign-off on the synthesized netlist" \
    signoff run signoff/ppe_1100.toml --early build/ppe_1100/1_synth.v
  step "derivative synthesis" make l4-synth
  step "derivative early sign-off on the synthesized netlist" \
    signoff run signoff/ppe_l4.toml --early build/ppe_l4/1_synth.v
}

source_checks > "$logs/source_checks.log" 2>&1 &
checks=$!
copy_checks > "$logs/copy_checks.log" 2>&1 &
copies=$!
s128_checks > "$logs/s128_checks.log" 2>&1 &
deeper=$!
flows > "$logs/flows.log" 2>&1 &
flow=$!
wait $checks
wait $copies
wait $deeper
wait $flow

# SUMMARY
for lane in sources source_checks copy_checks s128_checks flows; do
  cat "$logs/$lane.log"
done
cat "$logs"/*.tsv > "$logs/results.tsv"
passed=$(grep -c '^PASS' "$logs/results.tsv")
failed=$(grep -c '^FAIL' "$logs/results.tsv")
echo "=== steps (sources first, then four lanes side by side)"
for lane in sources source_checks copy_checks s128_checks flows; do
  awk -F '\t' '{ printf "%5d s  %s  %s\n", $2, $1, $3 }' "$logs/$lane.tsv"
done
grep '^FAIL' "$logs/results.tsv" | cut -f 3 | sed 's/^/FAILED: /'
echo "checks: $passed passed, $failed failed in $(( ($(date +%s) - begin + 30) / 60 )) minutes"
# Every step must have reported, so a lane that stopped early fails too.
[ "$failed" -eq 0 ] && [ "$passed" -eq 28 ]
