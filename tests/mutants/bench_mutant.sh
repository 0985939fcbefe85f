#!/bin/bash
set -uo pipefail
# Runs from the repository root: builds the bench of DESIGN once as it is and once with the mutant of
# MUTANT applied, runs TEST on both, and passes when the clean copy passes and the mutant's copy fails.
design=${DESIGN:?}
mutant=${MUTANT:?}
test=${TEST:?}
name=$(basename "$mutant" .sed)
work=${FORMAL_BUILD:-build/formal}/bench_$name
if ! command -v verilator > /dev/null; then
  echo "FAIL bench mutant $name: verilator not found"
  exit 1
fi
design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") || exit 1
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 1
rm -rf "$work"
mkdir -p "$work/clean" "$work/mutant"

# MUTANT
# Each section of the mutant, headed by the name of its file, edits the design's file of that name.
sources=()
for file in $design_files; do
  sources+=("$file")
done
mutated=("${sources[@]}")
section=0
for target in $(sed -n 's/^# *\(rtl\/[^ ]*\)$/\1/p' "$mutant"); do
  section=$((section + 1))
  found=
  for index in "${!sources[@]}"; do
    case ${sources[$index]} in "$target" | */"$target") found=$index ;; esac
  done
  if [ -z "$found" ]; then
    echo "FAIL bench mutant $name: no file of $design matches $target"
    exit 1
  fi
  awk -v want="$section" '/^# *rtl\// {count++} count == want' "$mutant" > "$work/part$section.sed"
  edited="$work/mutant/$(basename "$target")"
  if ! sed -f "$work/part$section.sed" "${sources[$found]}" > "$edited" || cmp -s "${sources[$found]}" "$edited"; then
    echo "FAIL bench mutant $name: its section for $target does not apply"
    exit 1
  fi
  mutated[$found]=$edited
done
if [ $section -eq 0 ]; then
  echo "FAIL bench mutant $name: no section names an RTL file"
  exit 1
fi

# BUILDS AND RUNS
# Both copies are built as sign-off builds the bench, with the macro and cell models of tb/.
build() {
  local copy=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 4 --Mdir "$work/$copy/obj" --top-module ppe_tb \
    -o bench tb/macros/*.v tb/cells/*.v "$@" $bench_files > "$work/$copy/build.log" 2>&1 || return 1
  "$work/$copy/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period" > "$work/$copy/run.log" 2>&1
  grep -q '^BENCH PASS' "$work/$copy/run.log" && ! grep -q 'BENCH FAIL' "$work/$copy/run.log"
}
build clean "${sources[@]}" &
clean=$!
build mutant "${mutated[@]}" &
mutated_run=$!
wait $clean
clean_status=$?
wait $mutated_run
mutant_status=$?
if [ ! -s "$work/clean/run.log" ] || [ ! -s "$work/mutant/run.log" ]; then
  echo "FAIL bench mutant $name: a build or run left no log (see $work)"
  exit 1
fi
if [ $clean_status -ne 0 ]; then
  echo "FAIL bench mutant $name: the clean copy fails $test: $(grep -m 1 'BENCH FAIL' "$work/clean/run.log")"
  exit 1
fi
if [ $mutant_status -eq 0 ]; then
  echo "FAIL bench mutant $name: $test passes on the mutant's copy"
  exit 1
fi
echo "PASS bench mutant $name: $test passes on the clean copy and fails on the mutant's: $(grep -m 1 'BENCH FAIL' "$work/mutant/run.log")"
