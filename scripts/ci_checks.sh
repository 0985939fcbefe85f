#!/usr/bin/env bash
# Runs every check of a landing in turn and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build/ppe}"
passed=0
failed=0
failures=()
times=()
begin=$(date +%s)

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$(date +%s)
  local verdict=PASS
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    verdict=FAIL
  fi
  times+=("$(printf '%5d s  %s  %s' $(( $(date +%s) - start )) "$verdict" "$name")")
}

signoff_verdict() {
  # signoff exits 0 on PASS, OPEN and PARTIAL; FAIL and ERROR exit non-zero.
  signoff run signoff/ppe.toml "$@"
}

step "model and script tests" python3 -m pytest tests -q
step "sign-off lock, design, bench, coverage, mutants" signoff_verdict --only lock,design,bench,coverage,mutants
step "idle clock gates" make gate-idle BUILD="$build"
step "ECO 1 sources" make eco1-src
step "ECO 1 sign-off lock, design, bench, coverage, mutants" \
  signoff run signoff/ppe_eco1.toml --only lock,design,bench,coverage,mutants
step "flow to placement with equivalence" make ci-flow BUILD="$build"
step "floorplan and scan targets" python3 scripts/check_floorplan.py --chains "$build"
step "scan shift through every chain" python3 scripts/scan_shift_sim.py "$build"
step "early sign-off on the placed design" signoff_verdict --early "$build/4_place.def"

# The 1.1 GHz grade: its own bench period. Its flow through placement runs in make signoff.
step "grade sources" make grade-src
step "grade sign-off lock, design, bench, coverage, mutants" \
  signoff run signoff/ppe_1100.toml --only lock,design,bench,coverage,mutants

# The four-lane derivative: its bench at 4 lanes, its idle gates, its flow through placement with both
# proofs, its outline at 52% within one point, its spare islands and its early sign-off.
l4_build=build/ppe_l4
l4_settings=(--settings flow/setup.tcl --settings flow_l4/settings.tcl)
step "derivative sources" make l4-src
step "derivative sign-off lock, design, bench, coverage, mutants" \
  signoff run signoff/ppe_l4.toml --only lock,design,bench,coverage,mutants
step "derivative idle clock gates" make l4-gate-idle
step "derivative flow to placement with equivalence" make l4-ci-flow
step "derivative floorplan and scan targets" \
  python3 scripts/check_floorplan.py --chains "${l4_settings[@]}" --utilization-tolerance 0.01 "$l4_build"
step "derivative spare islands" \
  python3 scripts/check_spares.py "${l4_settings[@]}" --def "$l4_build/4_place.def" "$l4_build"
step "derivative early sign-off on the placed design" signoff run signoff/ppe_l4.toml --early "$l4_build/4_place.def"

# Release 2.1, the metal-only revision of the derivative: its bench on the patched copy, the derivative
# routed again and equal to release 2.0, and the plan of the change on spare cells with its proof, which
# must refuse a planted wrong gate.
step "revision sources" make eco2-src
step "revision sign-off lock, design, bench, coverage, mutants" \
  signoff run signoff/ppe_l4_eco2.toml --only lock,design,bench,coverage,mutants
step "revision plan on spare cells" make eco2-plan
step "derivative layout equal to release 2.0" sha256sum --check eco/eco2/start.sha256
step "revision plan refuses a planted gate" make eco2-planted

printf '%s\n' "${times[@]}"
for name in "${failures[@]}"; do
  echo "FAILED: $name"
done
echo "checks: $passed passed, $failed failed in $(( ($(date +%s) - begin + 30) / 60 )) minutes"
[ "$failed" -eq 0 ]
