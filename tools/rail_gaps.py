#!/usr/bin/env python3
"""Lists the rail segments that the floorplan log reports without a via up (PDN-0257), one a line.

With --none, a log that reports any such segment fails, and one without a sign that the core grid was
built (PDN-0001) fails too, since it can't show that there are none.
"""
import re
import sys
from pathlib import Path

WARNING = re.compile(r"\[WARNING PDN-0257\] Rails beside macro (\S+) have no via up .*?: (.*) \((\d+) in all\)")
SEGMENT = re.compile(r"(\w+) \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on (\w+)")
GRID = "[INFO PDN-0001] Inserting grid: core"


def main():
    args = sys.argv[1:]
    none = "--none" in args
    args = [arg for arg in args if arg != "--none"]
    if len(args) != 2:
        raise SystemExit("usage: rail_gaps.py [--none] FLOORPLAN_LOG OUT")
    log, out = args
    text = Path(log).read_text()
    lines = ["# macro net layer x1 y1 x2 y2 (um), from " + log]
    for line in text.splitlines():
        if "PDN-0257" not in line:
            continue
        match = WARNING.search(line)
        if not match:
            raise SystemExit(f"{log}: unread PDN-0257 line: {line.strip()}")
        # The warning names the first segments and counts them all, so a count above the list hides some.
        found = SEGMENT.findall(match[2])
        if not found or len(found) != int(match[3]):
            raise SystemExit(f"{log}: {match[3]} segments counted but {len(found)} read beside {match[1]}")
        lines += [f"{match[1]} {net} {layer} {x1} {y1} {x2} {y2}" for net, x1, y1, x2, y2, layer in found]
    Path(out).write_text("\n".join(lines) + "\n")
    if none:
        if GRID not in text:
            raise SystemExit(f"FAIL rails in the floorplan log: {log} shows no core grid")
        if len(lines) > 1:
            raise SystemExit(f"FAIL rails in the floorplan log: {len(lines) - 1} segments without a via up, "
                             f"such as {lines[1]}")
        print(f"PASS rails in the floorplan log: no segment without a via up in {log}")
    elif len(lines) == 1:
        raise SystemExit(f"{log}: no PDN-0257 line")


if __name__ == "__main__":
    main()
