#!/bin/bash
set -uo pipefail
# Runs from the repository root. Each argument names a mutant of this folder, such as open/NAME, "all"
# runs those directly in it, and @LIST runs the mutants named in the file LIST of this folder. Proofs
# under open/ are still undecided. DESIGN and LANES select a patched copy of the RTL and its lane count.
here=tests/mutants
work_root=${FORMAL_BUILD:-build/formal}
limit=${PROOF_SECONDS:-600}
design=${DESIGN:-design.json}
lanes=${LANES:-2}
design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1

# TOOLS
for tool in yosys yosys-abc python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL mutant proofs: $tool not found"
    exit 1
  fi
done

names=("$@")
if [ "${names[0]:-all}" = all ]; then
  names=()
  for file in $here/*.sed; do names+=("$(basename "$file" .sed)"); done
elif [ "${names[0]:0:1}" = @ ]; then
  list=$here/${names[0]:1}
  if [ ! -f "$list" ]; then
    echo "FAIL mutant proofs: no list $list"
    exit 1
  fi
  names=($(sed 's/#.*//' "$list"))
fi
if [ ${#names[@]} -eq 0 ]; then
  echo "FAIL mutant proofs: no mutant in $here"
  exit 1
fi

prove() {
  local name=$1
  local mutant=$here/$name.sed
  local work=$work_root/$name
  if [ ! -f "$mutant" ]; then
    echo "FAIL mutant $name: no file $mutant"
    return 1
  fi
  rm -rf "$work"
  mkdir -p "$work/gold" "$work/gate"

  # HEADER
  # region is a selection in the elaborated top, expect is equivalent or different. Optional are tie
  # (inputs held constant), reset (inputs forced high in the first cycle), frames (induction depth)
  # and abstract (cell types replaced by paired free values in the proof).
  local region expect resets abstract frames
  region=$(sed -n 's/^# region: *//p' "$mutant")
  resets=$(sed -n 's/^# reset: *//p' "$mutant")
  abstract=$(sed -n 's/^# abstract: *//p' "$mutant")
  frames=$(sed -n 's/^# frames: *//p' "$mutant")
  local tie ties=
  for tie in $(sed -n 's/^# tie: *//p' "$mutant"); do
    ties="$ties
      delete -port w:${tie%%=*}
      connect -set ${tie%%=*} ${tie#*=}"
  done
  expect=$(sed -n 's/^# expect: *//p' "$mutant")
  case "$expect" in
    equivalent|different) ;;
    *) echo "FAIL mutant $name: expect must be equivalent or different, not '$expect'"; return 1 ;;
  esac
  if [ -z "$region" ]; then
    echo "FAIL mutant $name: no region"
    return 1
  fi

  # SOURCES
  # The macro models leave their read data undefined while idle. Both copies read a free input there
  # instead, shared by name, so a mutant that uses that data where the original does not is reported.
  # Other undefined values, such as reads past the end of an array, become free values of their own
  # in each copy, which can only turn a proof into a difference.
  local copy file
  for copy in gold gate; do
    mkdir -p "$work/$copy/rtl" "$work/$copy/macros"
    cp $design_files "$work/$copy/rtl/"
    for file in tb/macros/*.v; do
      sed -E -e 's/\{([0-9]+)\{1'\''bx\}\}/idle_data[\1-1:0]/' \
        -e '/^module /,/^\);/{/^\);/a\
  wire [127:0] idle_data;
}' "$file" > "$work/$copy/macros/$(basename "$file")"
    done
  done
  if grep -q "'bx" "$work"/gold/macros/*.v; then
    echo "FAIL mutant $name: an undefined value is left in a macro model"
    return 1
  fi

  # MUTANT
  # A mutant may edit several files, each section headed by the name of its file. The section applies
  # to the file of the design whose path ends in that name, so that it also lands in a patched copy.
  local target source section=0
  for target in $(sed -n 's/^# *\(rtl\/[^ ]*\)$/\1/p' "$mutant"); do
    section=$((section + 1))
    source=
    for file in $design_files; do
      case $file in "$target" | */"$target") source=$file ;; esac
    done
    if [ -z "$source" ]; then
      echo "FAIL mutant $name: no file of $design matches $target"
      return 1
    fi
    awk -v want="$section" '/^# *rtl\// {count++} count == want' "$mutant" > "$work/part$section.sed"
    if ! sed -f "$work/part$section.sed" "$source" > "$work/gate/$target"; then
      echo "FAIL mutant $name: its section for $target does not apply"
      return 1
    fi
    if cmp -s "$source" "$work/gate/$target"; then
      echo "FAIL mutant $name: its section for $target changes nothing"
      return 1
    fi
  done
  if [ $section -eq 0 ]; then
    echo "FAIL mutant $name: no section names an RTL file"
    return 1
  fi
  diff -r "$work/gold/rtl" "$work/gate/rtl" > "$work/mutation.diff"

  # REGION
  # The region is cut out of the elaborated top, so every signal that leaves it becomes a port, and
  # the rest of the design must come out the same in both copies. Clock gates become enables of the
  # registers that they clock, and those must all be inside the region. The clock is then held low,
  # which leaves each gate's latch open, as it is before every edge.
  local files
  for copy in gold gate; do
    files=$(for file in $design_files; do echo "$work/$copy/rtl/$(basename "$file")"; done)
    yosys -q -l "$work/$copy.log" -p "
      read_slang --keep-hierarchy -G LANES=$lanes --top ppe $(echo $files) tb/cells/*.v $work/$copy/macros/*.v
      hierarchy -top ppe
      proc
      opt_clean
      splitnets -driver
      cd ppe
      select -assert-min 1 $region
      select $region
      submod -name region
      cd
      design -save cut
      blackbox region
      hierarchy -top ppe
      opt_clean
      setattr -unset src
      setattr -mod -unset src
      autoname
      write_rtlil $work/$copy.outside.il
      design -load cut
      hierarchy -top region
      flatten
      opt_clean
      memory_map
      formalff -declockgate
      opt_clean
      select -assert-none t:\$*latch* t:\$*sr* t:\$adff* t:\$aldff* t:\$_*
      select -assert-none r:CLK_POLARITY=0
      select -assert-none t:\$*dff* %x:+[CLK] t:\$*dff* %d w:core_clk %d
      formalff -clk2ff
      opt_clean
      select -assert-none w:core_clk %co1 w:* %d w:core_clk %co1:+[S] w:* %d %d
      select -assert-none w:core_clk %co1:+[S] w:* %d t:\$mux %d
      delete -port w:core_clk
      connect -set core_clk 1'0
      $ties
      setundef -undriven -expose w:*idle_data
      setundef -undriven -anyseq
      setundef -anyseq
      opt_expr
      opt_clean
      write_rtlil $work/$copy.il" > /dev/null 2>&1 || {
        echo "FAIL mutant $name: region of $copy, see $work/$copy.log"
        return 1
      }
  done
  for copy in gold gate; do
    python3 $here/rtlil.py canon "$work/$copy.outside.il" "$work/$copy.outside.sorted" || return 1
  done
  if ! cmp -s "$work/gold.outside.sorted" "$work/gate.outside.sorted"; then
    echo "FAIL mutant $name: the mutation reaches outside the region"
    return 1
  fi
  if cmp -s "$work/gold.il" "$work/gate.il"; then
    echo "FAIL mutant $name: the region does not contain the mutation"
    return 1
  fi
  for copy in gold gate; do
    grep -E '^  wire .*(input|output|inout) ' "$work/$copy.il" | sed -E 's/ (input|output|inout) [0-9]+ / \1 /' | sort > "$work/$copy.ports"
  done
  if ! cmp -s "$work/gold.ports" "$work/gate.ports"; then
    echo "FAIL mutant $name: the regions have different ports"
    return 1
  fi
  if grep -q ' inout ' "$work/gold.ports"; then
    echo "FAIL mutant $name: the region has inout ports"
    return 1
  fi
  local inputs outputs
  inputs=$(grep -c ' input ' "$work/gold.ports")
  outputs=$(grep -c ' output ' "$work/gold.ports")
  if [ "$outputs" -eq 0 ]; then
    echo "FAIL mutant $name: the region has no outputs"
    return 1
  fi

  # MITER
  # Flattening leaves undefined values on wire bits that the region drives but never reads, such as
  # the top carries of a prefix adder, and those become free values like any other.
  (cd "$work" && yosys -q -l miter.log -p "
      read_rtlil gold.il
      rename region gold
      read_rtlil gate.il
      rename region gate
      miter -equiv -flatten gold gate miter
      hierarchy -top miter
      setundef -anyseq
      opt_clean
      write_rtlil miter.il" > /dev/null 2>&1) || { echo "FAIL mutant $name: miter, see $work/miter.log"; return 1; }
  python3 $here/rtlil.py start "$work/miter.il" "$work/start.il" $resets > "$work/start.log" 2>&1 || {
    cat "$work/start.log"
    echo "FAIL mutant $name: start state"
    return 1
  }
  if [ -n "$abstract" ]; then
    python3 $here/rtlil.py pair "$work/start.il" "$work/proof.il" $abstract > "$work/pair.log" 2>&1 || {
      cat "$work/pair.log"
      echo "FAIL mutant $name: abstraction"
      return 1
    }
  else
    cp "$work/start.il" "$work/proof.il"
  fi
  local model
  for model in start proof; do
    (cd "$work" && yosys -q -l $model.aiger.log -p "
        read_rtlil $model.il
        hierarchy -top miter
        techmap
        opt_clean
        aigmap
        opt_clean
        select -assert-count 1 o:trigger
        write_aiger -zinit -map $model.map $model.aig" > /dev/null 2>&1) || {
      echo "FAIL mutant $name: AIGER, see $work/$model.aiger.log"
      return 1
    }
  done

  # SEARCH AND PROOF
  # Random simulation of the unabstracted miter finds a difference in seconds, where bounded model
  # checking stalls on the multipliers. Only a proof of the sequential equivalence engine counts as
  # equal. A difference found with abstracted cells may not be real, so it leaves the verdict open.
  local start verdict
  start=$(date +%s)
  (cd "$work" && timeout 120 yosys-abc -c "read_aiger start.aig; sim3 -F 200 -W 8 -R 20 -T 60" > search.log 2>&1)
  if grep -q 'was asserted in frame' "$work/search.log"; then
    verdict=different
  else
    (cd "$work" && timeout "$limit" yosys-abc -c "read_aiger proof.aig; print_stats; scleanup; &get -n;
        &scorr -F ${frames:-1}; &put; print_stats; dprove" > proof.log 2>&1)
    # Where the correspondence leaves no register, the last step is a combinational check.
    if grep -q 'Networks are equivalent' "$work/proof.log"; then
      verdict=equivalent
    elif grep -q 'The network has no latches' "$work/proof.log" && grep -q '^UNSATISFIABLE' "$work/proof.log"; then
      verdict=equivalent
    elif grep -qi 'Networks are not equivalent' "$work/proof.log" && [ -z "$abstract" ]; then
      verdict=different
    else
      verdict=undecided
    fi
  fi
  local seconds=$(( $(date +%s) - start ))
  grep -h -E 'asserted in frame|Networks are' "$work/search.log" "$work/proof.log" 2>/dev/null | sed 's/^/  /'
  if [ "$verdict" = "$expect" ]; then
    echo "PASS mutant $name: $verdict ($inputs inputs, $outputs outputs) in ${seconds} s"
    return 0
  fi
  echo "FAIL mutant $name: $verdict, expected $expect, in ${seconds} s, see $work"
  return 1
}

passed=0
failed=0
for name in "${names[@]}"; do
  if prove "$name"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
