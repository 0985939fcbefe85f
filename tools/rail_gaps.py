#!/usr/bin/env python3
"""Lists the rail segments that the floorplan log reports without a via up (PDN-0257), one a line."""
import re
import sys
from pathlib import Path

WARNING = re.compile(r"\[WARNING PDN-0257\] Rails beside macro (\S+) have no via up .*?: (.*) \((\d+) in all\)")
SEGMENT = re.compile(r"(\w+) \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on (\w+)")


def main():
    log, out = sys.argv[1:3]
    lines = ["# macro net layer x1 y1 x2 y2 (um), from " + log]
    for line in Path(log).read_text().splitlines():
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
    if len(lines) == 1:
        raise SystemExit(f"{log}: no PDN-0257 line")
    Path(out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
