#!/bin/bash
set -uo pipefail
# Runs from the repository root. DESIGN selects a patched copy of the RTL.
work=${FORMAL_BUILD:-build/formal}/adder_sum
design=${DESIGN:-design.json}
design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
adder=$(for file in $design_files; do case $file in */ppe_prefix_adder.sv | ppe_prefix_adder.sv) echo "$file" ;; esac; done)
if ! command -v yosys > /dev/null; then
  echo "FAIL adder sum: yosys not found"
  exit 1
fi
if [ -z "$adder" ]; then
  echo "FAIL adder sum: no ppe_prefix_adder.sv in $design"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# WIDTHS IN USE
widths=$(grep -h -A1 'ppe_prefix_adder #(' $design_files | sed -n 's/.*\.WIDTH *(\([0-9]*\)).*/\1/p' | sort -nu | tr '\n' ' ')
if [ -z "$widths" ]; then
  echo "FAIL adder sum: no instance of ppe_prefix_adder with a width found"
  exit 1
fi

cat > "$work/reference.sv" << 'EOF'
module reference #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);
  assign sum = a + b;
endmodule
EOF

# The plant is the propagate bit that the 4-lane mutant draw left standing in u_corr1, level 2 at bit
# 25 stuck at 1, which the bench does not see.
sed 's/= group_propagate\[level\]\[position\] & group_propagate\[level\]\[position-SPAN\];/= (level == 1 \&\& position == 25) | (group_propagate[level][position] \& group_propagate[level][position-SPAN]);/' \
  "$adder" > "$work/stuck.sv"
if cmp -s "$adder" "$work/stuck.sv"; then
  echo "FAIL adder sum: the propagate merge is not as expected in $adder"
  exit 1
fi

# CHECK NAME FILE WIDTH
# Proves the adder equal to a + b modulo 2^WIDTH for all inputs.
check() {
  local name=$1 file=$2 width=$3
  yosys -q -l "$work/$name.log" -p "
    read_slang -G WIDTH=$width --top ppe_prefix_adder --top reference $file $work/reference.sv
    proc
    opt_clean
    miter -equiv -flatten ppe_prefix_adder reference miter
    hierarchy -top miter
    sat -verify -prove trigger 0 -show-inputs miter" > /dev/null 2>&1
}

failures=0
for width in $widths; do
  if check "adder$width" "$adder" "$width"; then
    echo "PASS adder sum: the prefix adder at WIDTH $width equals a + b"
  else
    echo "FAIL adder sum: the prefix adder at WIDTH $width differs from a + b, see $work/adder$width.log"
    failures=$((failures + 1))
  fi
done

if check stuck "$work/stuck.sv" 48; then
  echo "FAIL adder sum: the check passes with a propagate bit stuck at 1, see $work/stuck.log"
  exit 1
fi
if ! grep -q 'proof did fail' "$work/stuck.log"; then
  echo "FAIL adder sum: the planted adder did not reach the proof, see $work/stuck.log"
  exit 1
fi
echo "PASS adder sum: with a propagate bit stuck at 1 the check fails"
[ "$failures" -eq 0 ]
