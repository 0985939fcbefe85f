#!/bin/bash
set -uo pipefail
# Runs from the repository root. DESIGN and LANES select a patched copy of the RTL and its lane count.
work=${FORMAL_BUILD:-build/formal}/reset_term
design=${DESIGN:-design.json}
lanes=${LANES:-2}
design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
top_file=$(for file in $design_files; do case $file in */ppe.sv | ppe.sv) echo "$file" ;; esac; done)
if ! command -v yosys > /dev/null; then
  echo "FAIL reset term: yosys not found"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/original/rtl" "$work/removed/rtl"

# COPIES
# No register behind the loader gate has a reset, so the outputs and the four-state simulation are
# the same without the term. The check therefore proves the rule itself on every gate of the core.
for copy in original removed; do cp $design_files "$work/$copy/rtl/"; done
if [ -z "$top_file" ]; then
  echo "FAIL reset term: no ppe.sv in $design"
  exit 1
fi
sed '/u_loader_gate (/,/);/s/\.en      (loader_clock_enable | core_rst)/.en      (loader_clock_enable)/' "$top_file" \
  > "$work/removed/rtl/ppe.sv"
if cmp -s "$top_file" "$work/removed/rtl/ppe.sv"; then
  echo "FAIL reset term: the loader gate's enable is not as expected in $top_file"
  exit 1
fi

# Every clock gate but the pass-through's must be open while core_rst is high, whatever the registers
# hold. Registers are free in a single-cycle proof, and the outputs of the gate cells and macros too.
check() {
  local copy=$1
  local files
  files=$(for file in $design_files; do echo "$work/$copy/rtl/$(basename "$file")"; done)
  yosys -q -l "$work/$copy.list.log" -p "
    read_verilog -sv -lib tb/cells/*.v tb/macros/*.v
    read_slang --keep-hierarchy -G LANES=$lanes --top ppe $(echo $files)
    hierarchy -top ppe
    proc
    flatten
    opt_clean
    select -write $work/$copy.gates w:*_gate.en w:u_passthru.* %d" > /dev/null 2>&1 || return 2
  local count
  count=$(grep -c . "$work/$copy.gates")
  if [ "$count" -lt 10 ]; then
    echo "FAIL reset term: only $count clock gates found in the $copy design" >&2
    return 2
  fi
  {
    echo "read_verilog -sv -lib tb/cells/*.v tb/macros/*.v"
    echo "read_slang --keep-hierarchy -G LANES=$lanes --top ppe $(echo $files)"
    echo "hierarchy -top ppe"
    echo "proc"
    echo "flatten"
    echo "memory_map"
    echo "formalff -clk2ff"
    echo "delete t:*_ASAP7_75t_L t:fake*"
    echo "sat -verify -seq 1 -set core_rst 1 $(sed 's#^ppe/\(.*\)$#-prove \1 1 -show \1#' "$work/$copy.gates" | tr '\n' ' ')"
  } > "$work/$copy.ys"
  yosys -q -l "$work/$copy.log" -s "$work/$copy.ys" > /dev/null 2>&1
}

check original
status=$?
gates=$(grep -c . "$work/original.gates" 2>/dev/null)
if [ $status -eq 2 ]; then
  echo "FAIL reset term: the original RTL does not elaborate, see $work/original.list.log"
  exit 1
elif [ $status -ne 0 ]; then
  grep -h -B 2 'ERROR' "$work/original.log" 2>/dev/null | tail -n 5
  echo "FAIL reset term: a clock gate of the original RTL stays closed in reset, see $work/original.log"
  exit 1
fi
echo "PASS reset term: all $gates clock gates of the core open while core_rst is high"

check removed
status=$?
closed=$(grep -E '^ +[0-9]+ +\\[^ ]*_gate\.en +0 +0 ' "$work/removed.log" | awk '{print substr($2, 2)}' | tr '\n' ' ')
if [ $status -ne 1 ] || [ "$closed" != "u_loader_gate.en " ]; then
  echo "FAIL reset term: the check does not report the loader gate alone without its reset term, see $work/removed.log"
  exit 1
fi
echo "PASS reset term: without the term the check fails, with ${closed% } low in reset"
