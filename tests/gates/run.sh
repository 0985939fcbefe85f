#!/bin/bash
set -uo pipefail
BUILD=${BUILD:-build/ppe}
RTL=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
bench=tests/gates/ppe_gate_idle_tb.sv
top=ppe_gate_idle_tb
plants=${PLANTS:-tests/gates/plants.txt}
failures=0

# SIMULATE NAME [PLANT]
# Leaves the verdict lines in $work/sim.log and returns the simulator's status.
simulate() {
  local name=$1 plant=${2:-}
  work=$BUILD/gates/$name
  rm -rf "$work"
  mkdir -p "$work"
  local sources=($RTL tb/cells/*.v tb/macros/*.v "$bench")

  # A plant edits a copy of the RTL file that ends in the path named on its first line, so that it
  # also lands in a patched copy of the RTL.
  if [ -n "$plant" ]; then
    local target found= index
    target=$(sed -n '1s/^# *//p' "$plant")
    for index in "${!sources[@]}"; do
      case ${sources[$index]} in "$target" | */"$target") found=$index ;; esac
    done
    if [ -z "$target" ] || [ -z "$found" ]; then
      echo "FAIL gate-idle plant $name: no file of the RTL list matches '$target'"
      return 2
    fi
    local copy=$work/$(basename "$target")
    sed -f "$plant" "${sources[$found]}" > "$copy"
    if cmp -s "${sources[$found]}" "$copy"; then
      echo "FAIL gate-idle plant $name: $plant changes nothing in ${sources[$found]}"
      return 2
    fi
    sources[$found]=$copy
    echo "gate-idle: ${sources[$found]} planted with $plant"
  fi

  printf '%s\n' "${sources[@]}" > "$work/files.f"
  local start status=0
  start=$(date +%s%N)
  tools/gates.sh "$work" "$top" || status=$?
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  return $status
}

# CLEAN RTL
status=0
simulate rtl || status=$?
if ! grep -q '^\(PASS\|FAIL\) gate-idle' "$work/sim.log"; then
  tail -n 20 "$work/sim.log"
  echo "FAIL gate-idle rtl: the simulation ended without a verdict, see $work/sim.log"
  failures=$((failures + 1))
else
  grep -h '^\(PASS\|FAIL\|gate-idle\)' "$work/sim.log"
  if [ "$status" -ne 0 ] || grep -q '^FAIL' "$work/sim.log"; then
    echo "FAIL gate-idle rtl in ${elapsed} ms, see $work/sim.log"
    failures=$((failures + 1))
  else
    echo "PASS gate-idle rtl in ${elapsed} ms"
  fi
fi

# PLANTS
# Every plant must be reported by a FAIL line and a failing status.
while read -r plant; do
  [ -n "$plant" ] || continue
  name=$(basename "$plant" .sed)
  status=0
  simulate "$name" "$plant" || status=$?
  if [ "$status" -eq 2 ] && [ ! -f "$work/sim.log" ]; then
    failures=$((failures + 1))
    continue
  fi
  first=$(grep -m 1 '^FAIL gate-idle' "$work/sim.log")
  if [ -z "$first" ]; then
    tail -n 20 "$work/sim.log"
    echo "FAIL gate-idle plant $name: not reported, see $work/sim.log"
    failures=$((failures + 1))
  elif [ "$status" -eq 0 ]; then
    echo "FAIL gate-idle plant $name: reported but the simulation exited 0, see $work/sim.log"
    failures=$((failures + 1))
  else
    echo "PASS gate-idle plant $name: reported in ${elapsed} ms, such as"
    echo "  $first"
  fi
done < "$plants"

if [ "$failures" -ne 0 ]; then
  echo "FAIL gate-idle: $failures failures"
  exit 1
fi
echo "PASS gate-idle: clean RTL passes and every plant is reported"
