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
} > "$logs/sources.log" 2>&1

# SIGN-OFF CHECKS OF THE SOURCES
# Lock, design, bench, coverage and mutants of 1.0, the ECO, the grade (its bench at 909 ps), the
# derivative (at 4 lanes) and release 2.1, in two lanes. The grade's flow through placement runs in
# make signoff.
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

# FLOWS
# 1.0 and the derivative through placement with both proofs, their floorplan, scan and spare checks
# and early sign-off; then the derivative routed again and equal to release 2.0, and the plan of 2.1
# on its spare cells with its proof, which must refuse a planted wrong gate.
flows() {
  results=$logs/flows.tsv
  local l4_build=build/ppe_l4
  local l4_settings=(--settings flow/setup.tcl --settings flow_l4/settings.tcl)
  step "idle clock gates" make gate-idle BUILD="$build"
  step "flow to placement with equivalence" make ci-flow BUILD="$build"
  step "floorplan and scan targets" python3 scripts/check_floorplan.py --chains "$build"
  step "scan shift through every chain" python3 scripts/scan_shift_sim.py "$build"
  step "early sign-off on the placed design" signoff_verdict --early "$build/4_place.def"
  step "derivative idle clock gates" make l4-gate-idle
  step "derivative flow to placement with equivalence" make l4-ci-flow
  step "derivative floorplan and scan targets" \
    python3 scripts/check_floorplan.py --chains "${l4_settings[@]}" --utilization-tolerance 0.01 "$l4_build"
  step "derivative spare islands" \
    python3 scripts/check_spares.py "${l4_settings[@]}" --def "$l4_build/4_place.def" "$l4_build"
  step "derivative early sign-off on the placed design" signoff run signoff/ppe_l4.toml --early "$l4_build/4_place.def"
  step "revision plan on spare cells" make eco2-plan
  step "derivative layout equal to release 2.0" sha256sum --check eco/eco2/start.sha256
  step "revision plan refuses a planted gate" make eco2-planted
}

source_checks > "$logs/source_checks.log" 2>&1 &
checks=$!
copy_checks > "$logs/copy_checks.log" 2>&1 &
copies=$!
flows > "$logs/flows.log" 2>&1 &
flow=$!
wait $checks
wait $copies
wait $flow

# SUMMARY
for lane in sources source_checks copy_checks flows; do
  cat "$logs/$lane.log"
done
cat "$logs"/*.tsv > "$logs/results.tsv"
passed=$(grep -c '^PASS' "$logs/results.tsv")
failed=$(grep -c '^FAIL' "$logs/results.tsv")
echo "=== steps (sources first, then three lanes side by side)"
for lane in sources source_checks copy_checks flows; do
  awk -F '\t' '{ printf "%5d s  %s  %s\n", $2, $1, $3 }' "$logs/$lane.tsv"
done
grep '^FAIL' "$logs/results.tsv" | cut -f 3 | sed 's/^/FAILED: /'
echo "checks: $passed passed, $failed failed in $(( ($(date +%s) - begin + 30) / 60 )) minutes"
# Every step must have reported, so a lane that stopped early fails too.
[ "$failed" -eq 0 ] && [ "$passed" -eq 23 ]
