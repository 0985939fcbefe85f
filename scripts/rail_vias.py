#!/usr/bin/env python3
"""Lists the M2 supply rails of a DEF that have no via up, in the segment format that rail_segments.py reads."""

import argparse
import math
import re
import sys
from bisect import bisect_left, bisect_right

from rail_segments import Failure, cut_layers, def_items, def_units, read_lefs, read_text, special_wires, via_cuts

RAIL_LAYER = "M2"
RAIL_WIDTH = 0.018
STRAP_PITCH = 2.16
TURNED = ("E", "W", "FE", "FW")

# A rail segment is a maximal piece of M2 special wire of a supply net along a row (horizontal, 0.018 um
# wide), after merging collinear pieces that touch or overlap. A via up is any V2 cut of the same net
# that overlaps the segment. A segment is listed when no via up lies on it, and so is any stretch of a
# segment longer than --span between its vias up or ends. The second rule catches a rail beside a
# macro, which is not cut there and runs on past the last M5 strap, fed from one end only.


def lef_vias(paths, units):
    vias = {}
    for path in paths:
        name = layer = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ;").split()
            if words[:1] == ["VIA"] and len(words) > 1:
                name, vias[words[1]] = words[1], {}
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                vias[name].setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif name and words[:2] == ["END", name]:
                name = None
    return vias


def read_def(path, cuts_of, blocks, masters, up, width, units):
    macros, rails, cuts = {}, {}, []
    special = False
    try:
        layout = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with layout:
        for line in layout:
            if line.startswith("VIAS "):
                for item in def_items(layout, "VIAS"):
                    via_cuts(item, cuts_of)
            elif line.startswith("COMPONENTS "):
                for item in def_items(layout, "COMPONENTS"):
                    if item.split(None, 3)[2] not in blocks:
                        continue
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
                    if not match:
                        raise Failure(f"{path}: macro {item.split()[1]} is not placed")
                    size_x, size_y = (round(value * units) for value in masters[match[2]]["size"])
                    if match[5] in TURNED:
                        size_x, size_y = size_y, size_x
                    x, y = int(match[3]), int(match[4])
                    macros[match[1]] = (x, y, x + size_x, y + size_y)
            elif line.startswith("SPECIALNETS "):
                special = True
                for item in def_items(layout, "SPECIALNETS"):
                    if not re.search(r" \+ USE (?:POWER|GROUND)\b", item):
                        continue
                    net = item.split(None, 2)[1]
                    for layer, wire_width, points, via in special_wires(item):
                        if via:
                            if via not in cuts_of:
                                raise Failure(f"{path}: via {via} of {net} is defined in no DEF or LEF read")
                            x, y = points[-1]
                            cuts += [(net, x + x1, y + y1, x + x2, y + y2)
                                     for x1, y1, x2, y2 in cuts_of[via].get(up, [])]
                        elif (layer == RAIL_LAYER and wire_width == width and len(points) == 2
                              and points[0][1] == points[1][1] and points[0][0] != points[1][0]):
                            (x1, y), (x2, _) = points
                            rails.setdefault((net, y), []).append((min(x1, x2), max(x1, x2)))
    if not special:
        raise Failure(f"{path}: no SPECIALNETS section")
    if not rails:
        raise Failure(f"{path}: no {RAIL_LAYER} rail {RAIL_WIDTH} um wide on a supply net")
    if not cuts:
        raise Failure(f"{path}: no {up} cut on a supply net")
    return macros, rails, cuts


def merged(pieces):
    segments = []
    for x1, x2 in sorted(pieces):
        if segments and x1 <= segments[-1][1]:
            segments[-1][1] = max(segments[-1][1], x2)
        else:
            segments.append([x1, x2])
    return segments


def gaps(rails, cuts, half, span):
    segments = {key: merged(pieces) for key, pieces in rails.items()}
    starts = {key: [x1 for x1, _ in pieces] for key, pieces in segments.items()}
    rows = {}
    for net, y in sorted(segments):
        rows.setdefault(net, []).append(y)

    # CUTS ON EACH SEGMENT
    covered = {key: [[] for _ in pieces] for key, pieces in segments.items()}
    for net, left, bottom, right, top in cuts:
        ys = rows.get(net, [])
        for y in ys[bisect_right(ys, bottom - half):bisect_left(ys, top + half)]:
            index = bisect_left(starts[net, y], right) - 1
            while index >= 0 and segments[net, y][index][1] > left:
                covered[net, y][index].append((left, right))
                index -= 1

    # STRETCHES WITHOUT A CUT
    found = []
    for (net, y), pieces in segments.items():
        for (x1, x2), spans in zip(pieces, covered[net, y]):
            if not spans:
                found.append((net, x1, y, x2))
                continue
            edges = [x1] + [edge for cut in sorted(spans) for edge in cut] + [x2]
            found += [(net, start, y, end) for start, end in zip(edges[0::2], edges[1::2]) if end - start > span]
    found.sort(key=lambda gap: (gap[2], gap[1], gap[0]))
    return found, sum(len(pieces) for pieces in segments.values())


def nearest(box, macros):
    x1, y1, x2, y2 = box
    best, distance = "none", math.inf
    for name, (left, bottom, right, top) in macros.items():
        gap = math.hypot(max(left - x2, x1 - right, 0), max(bottom - y2, y1 - top, 0))
        if gap < distance:
            best, distance = name, gap
    return best, distance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="floorplan or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the macro LEFs")
    parser.add_argument("--span", type=float, default=2 * STRAP_PITCH,
                        help="longest stretch of rail without a via up, in um (default two M5 strap pitches)")
    parser.add_argument("--list", action="store_true", help="list the rails only, without PASS or FAIL")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


def check(arguments):
    masters, _, stack = read_lefs(arguments.lef)
    blocks = {name for name, master in masters.items() if master["class"].startswith("BLOCK")}
    units = def_units(arguments.layout)
    up = cut_layers(stack, RAIL_LAYER)[1]
    width = round(RAIL_WIDTH * units)
    macros, rails, cuts = read_def(arguments.layout, lef_vias(arguments.lef[:1], units), blocks, masters,
                                   up, width, units)
    found, count = gaps(rails, cuts, width / 2, arguments.span * units)

    # LIST
    print(f"# macro net layer x1 y1 x2 y2 (um), M2 rails without a via up in {arguments.layout}")
    for net, x1, y, x2 in found:
        box = (x1, y - width / 2, x2, y + width / 2)
        macro, distance = nearest(box, macros)
        where = f", {distance / units:.3f} um from the macro" if macros else ""
        print(f"{macro} {net} {RAIL_LAYER} " + " ".join(f"{value / units:.4f}" for value in box)
              + f"  # {(x2 - x1) / units:.3f} um long{where}")
    if arguments.list:
        return 0
    if found:
        print(f"FAIL: {count} {RAIL_LAYER} rail segments checked, stretches without a via up: {len(found)}")
        return 1
    print(f"PASS: {count} {RAIL_LAYER} rail segments checked, {len(cuts)} {up} cuts, "
          f"none without a via up within {arguments.span:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
