#!/bin/bash
set -uo pipefail
bench=tests/xsim/ppe_xsim_tb.sv

# PLANTS
# Every planted fault must make the check fail, and the run stops at the first one missed.
if [ "$1" = plants ]; then
  for plant in tests/xsim/*.sed; do
    name=$(basename "$plant" .sed)
    if "$0" rtl "$plant" > /dev/null; then
      echo "FAIL xsim plant $name: not reported"
      exit 1
    fi
    reported=$(grep -c '^FAIL xsim' "$BUILD/xsim/rtl-$name/sim.log")
    echo "PASS xsim plant $name: reported on $reported lines, such as"
    grep -m 1 '^FAIL xsim' "$BUILD/xsim/rtl-$name/sim.log" | sed 's/^/  /'
  done
  exit 0
fi

view=$1
name=$view
plant=
if [ "$view" = rtl ] && [ $# -gt 1 ]; then
  plant=$2
  name=$name-$(basename "$plant" .sed)
fi
work=$BUILD/xsim/$name
rm -rf "$work"
mkdir -p "$work"

# SOURCES
sources=()
libraries=()
tops=(--top ppe_xsim_tb)
if [ "$view" = rtl ]; then
  sources+=($RTL tb/cells/*.v)
else
  netlist=$2
  cells=()
  for file in $LIBERTY; do
    case $(basename "$file") in asap7sc7p5t_*) cells+=("$file") ;; esac
  done
  python3 scripts/liberty_cells.py "${cells[@]}" --only "$netlist" -o "$work/cells.v" || exit 1
  sources+=("$netlist")
  libraries+=(-v "$work/cells.v")
fi
sources+=(tb/macros/*.v "$bench")

# A plant edits a copy of the file named on its first line.
if [ -n "$plant" ]; then
  target=$(sed -n '1s/^# *//p' "$plant")
  copy=$work/$(basename "$target")
  sed -f "$plant" "$target" > "$copy"
  if cmp -s "$target" "$copy"; then
    echo "FAIL xsim: $plant changes nothing in $target"
    exit 1
  fi
  for index in "${!sources[@]}"; do
    if [ "${sources[$index]}" = "$target" ]; then sources[$index]=$copy; fi
  done
  echo "xsim: $target planted with $plant"
fi

printf '%s\n' "${sources[@]}" "${libraries[@]}" > "$work/files.f"

# RUN
start=$(date +%s)
status=0
poppy sim -f "$work/files.f" "${tops[@]}" --seed 1 -nospecify > "$work/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if ! grep -q 'xsim:' "$work/sim.log"; then
  tail -n 20 "$work/sim.log"
  echo "FAIL xsim $name: the simulation ended without a verdict, see $work/sim.log"
  exit 1
fi
grep -h '^\(PASS\|FAIL\|xsim\)' "$work/sim.log"
if [ "$status" -ne 0 ] || grep -q '^FAIL' "$work/sim.log"; then
  echo "FAIL xsim $name in ${seconds} s, see $work/sim.log"
  exit 1
fi
echo "PASS xsim $name in ${seconds} s"
