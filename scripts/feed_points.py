#!/usr/bin/env python3
"""Prints the [power] feed points where the chip's M8 straps cross our M7 supply straps."""

import argparse
import re

# The chip's M8 straps of each net, assumed 40 um apart, with the VSS rows halfway between the VDD rows.
ROWS = {"VDD": (10.0, 40.0), "VSS": (30.0, 40.0)}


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
    arguments = parser.parse_args()
    straps = m7_straps(arguments.layout)
    for net, (offset, pitch) in ROWS.items():
        points = []
        for x, bottom, top in sorted(straps[net]):
            y = offset
            while y <= top:
                if y >= bottom:
                    points.append(f'["M7", {x:.3f}, {y:.3f}]')
                y += pitch
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
