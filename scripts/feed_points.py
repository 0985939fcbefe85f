#!/usr/bin/env python3
"""Prints the [power] feed points where the chip's M8 straps cross our M7 supply straps."""

import argparse
import re

# The chip's M8 straps of each net are 40 um apart at any offset. The default offsets gave the worst drop.
PITCH = 40.0
OFFSETS = {"VDD": 1.4, "VSS": 32.5}


def m7_straps(path):
    straps = {}
    net = None
    units = 1000
    with open(path) as layout:
        for line in layout:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match[1])
            if match := re.match(r"\s*- (\w+) ", line):
                net = match[1]
            if net and (match := re.search(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)", line)):
                x, bottom, top = (int(value) / units for value in match.groups())
                straps.setdefault(net, []).append((x, bottom, top))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--config", help="print this sign-off configuration with its feed points replaced")
    parser.add_argument("--pitch", type=float, default=PITCH, help="pitch of each net's M8 rows in um")
    for net, offset in OFFSETS.items():
        parser.add_argument(f"--{net.lower()}-offset", type=float, default=offset,
                            help=f"height of the lowest {net} row above the south edge in um")
    arguments = parser.parse_args()
    if arguments.pitch <= 0:
        parser.error("the pitch must be positive")
    straps = m7_straps(arguments.layout)
    lines = []
    for net in OFFSETS:
        # An offset is taken modulo the pitch, so that the rows always start within one pitch of the south edge.
        offset = getattr(arguments, f"{net.lower()}_offset") % arguments.pitch
        points = []
        for x, bottom, top in sorted(straps[net]):
            row = 0
            while (y := offset + row * arguments.pitch) <= top:
                row += 1
                if y >= bottom:
                    points.append(f'["M7", {x:.3f}, {y:.3f}]')
        if not points:
            raise SystemExit(f"no M7 strap of {net} meets a row")
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[index:index + 4]) + ",")
        lines.append("]")
    if not arguments.config:
        print("\n".join(lines))
        return

    # CONFIGURATION
    # The new points take the place of the old ones, which run from the first source line to the
    # bracket that closes the last.
    with open(arguments.config) as config:
        old = config.read().splitlines()
    starts = [index for index, line in enumerate(old) if line.startswith("sources.")]
    if len(starts) != len(OFFSETS):
        raise SystemExit(f"{arguments.config}: expected {len(OFFSETS)} source lists, found {len(starts)}")
    end = next((index for index in range(starts[-1], len(old)) if old[index] == "]"), None)
    if end is None:
        raise SystemExit(f"{arguments.config}: the last source list has no closing bracket")
    print("\n".join(old[:starts[0]] + lines + old[end + 1:]))


if __name__ == "__main__":
    main()
