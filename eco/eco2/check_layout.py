#!/usr/bin/env python3
"""Checks that a metal-only revision changed the plan's nets and nothing else of its start layout."""
import argparse
import json
import re
import sys
from pathlib import Path

LOW_LAYERS = {"M1", "M2", "M3", "M4"}


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL layout: no {name} section in {path}")
    entries = {}
    for entry in re.split(r";\s*\n", match.group(2)):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise SystemExit(f"FAIL layout: can't read {entry.strip()[:80]!r} in {path}")
        if words[1] in entries:
            raise SystemExit(f"FAIL layout: {words[1]} twice in {name} of {path}")
        entries[words[1]] = " ".join(words)
    if len(entries) != int(match.group(1)):
        raise SystemExit(f"FAIL layout: {name} of {path} counts {match.group(1)} and holds {len(entries)}")
    return entries


def header(text):
    return [line for line in text[:text.find("\nCOMPONENTS ")].splitlines()
            if line.startswith(("DIEAREA", "UNITS", "ROW", "TRACKS", "GCELLGRID"))]


def connections(entry):
    return sorted(re.findall(r"\( (\S+ \S+) \)", entry.split(" + ", 1)[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="the released layout (DEF)")
    parser.add_argument("final", help="the revised layout (DEF)")
    parser.add_argument("--plan", required=True, help="the revision's plan, with the nets that it routes again")
    parser.add_argument("--json", help="result to write")
    args = parser.parse_args()

    plan = set(json.loads(Path(args.plan).read_text())["nets"])
    start_text, final_text = Path(args.start).read_text(), Path(args.final).read_text()
    failures = []

    # CELLS, PINS, GRID AND ROWS
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before, after = section(start_text, name, args.start), section(final_text, name, args.final)
        differ = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
        if differ:
            failures.append(f"{len(differ)} entries of {name} differ, such as {differ[0]}")
    if header(start_text) != header(final_text):
        failures.append("the die, rows or tracks differ")

    # NETS
    before, after = section(start_text, "NETS", args.start), section(final_text, "NETS", args.final)
    changed = sorted(net for net in set(before) | set(after) if before.get(net) != after.get(net))
    outside = [net for net in changed if net not in plan]
    if outside:
        failures.append(f"{len(outside)} nets outside the plan changed, such as {outside[:3]}")
    rewired = [net for net in changed if net in before and net in after
               and connections(before[net]) != connections(after[net])]
    high = sorted(net for net in changed if net in after
                  and set(re.findall(r"\b(M\d)\b", after[net].split(" + ", 1)[-1])) - LOW_LAYERS)
    if high:
        failures.append(f"{len(high)} changed nets have wires above M4, such as {high[0]}")
    untouched = sorted(plan - set(changed))

    result = {"changed_nets": len(changed), "plan_nets": len(plan), "outside_plan": outside,
              "rewired_nets": len(rewired), "new_nets": len([net for net in changed if net not in before]),
              "plan_nets_unchanged": untouched, "failures": failures}
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    print(f"nets changed: {len(changed)} of {len(after)} ({result['new_nets']} new, {len(rewired)} with other pins), "
          f"plan {len(plan)}, outside the plan {len(outside)}")
    for failure in failures:
        print(f"  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} layout: cells, pins, supply nets and rows as in the start; "
          f"{len(changed)} nets changed, all in the plan" if not failures else f"{verdict} layout: {len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
