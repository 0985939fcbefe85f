#!/usr/bin/env python3
"""Compares the drop of the cells on the rails that the floorplan left without a via up with the rest."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

SUPPLY = re.compile(r"Supply voltage\s*:\s*([-0-9.eE+]+) V")
MAP_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS = ("VDD", "VSS")
LOGIC = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
NET_KEYS = ("USE", "SOURCE", "ORIGINAL", "PATTERN", "WEIGHT", "PROPERTY", "VOLTAGE", "FIXEDBUMP", "ESTCAP")


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# RAIL SEGMENTS
# One segment a line: the macro beside it, its net and layer, and its corners in um.
def read_segments(path):
    segments = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            macro, net, layer, *box = words
            box = tuple(float(value) for value in box)
            if len(box) != 4:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: unread segment: {line.strip()}")
        segments.append({"macro": macro, "net": net, "layer": layer, "box": box})
    if not segments:
        raise Failure(f"{path}: no rail segment")
    return segments


# LEF
def read_lefs(paths):
    masters, sites, layers = {}, {}, []
    for path in paths:
        macro = site = pin = use = layer = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "class": "", "rails": {}}
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "LAYER" and len(words) == 2 and macro is None and site is None:
                layers.append([words[1], None])
            elif words[0] == "TYPE" and layers and layers[-1][1] is None and macro is None:
                layers[-1][1] = words[1]
            elif words[0] == "SIZE" and (macro or site):
                size = (float(words[1]), float(words[3]))
                if macro:
                    masters[macro]["size"] = size
                else:
                    sites[site] = size
            elif macro and words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "PIN":
                pin, use = words[1], None
            elif macro and pin and words[0] == "USE":
                use = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and use in ("POWER", "GROUND") and words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                masters[macro]["rails"].setdefault(pin, []).append((layer, rect))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    return masters, sites, [(name, kind) for name, kind in layers if kind in ("ROUTING", "CUT")]


def cut_layers(stack, layer):
    names = [name for name, _ in stack]
    if layer not in names:
        raise Failure(f"the technology LEF has no layer {layer}")
    index = names.index(layer)
    cuts = [stack[index + step] for step in (-1, 1) if 0 <= index + step < len(stack)]
    if len(cuts) != 2 or any(kind != "CUT" for _, kind in cuts):
        raise Failure(f"{layer} has no cut layer on both sides in the technology LEF")
    return tuple(name for name, _ in cuts)


# DEF
def def_items(lines, first):
    item = []
    for line in lines:
        if line.startswith("END"):
            return
        item.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(" ".join(item).split())
            item = []
    raise Failure(f"the {first} section of the DEF has no end")


def via_cuts(item, cuts_of):
    name = item.split()[1]
    if "+ PATTERN" in item or "+ PATTERNNAME" in item:
        raise Failure(f"via {name}: cut patterns are not read")
    if "+ VIARULE" in item:
        size = re.search(r"\+ CUTSIZE (\d+) (\d+)", item)
        stack = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", item)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", item)
        origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", item)
        if not (size and stack and spacing):
            raise Failure(f"via {name}: unread rule via")
        width, height = int(size[1]), int(size[2])
        rows, columns = (int(rowcol[1]), int(rowcol[2])) if rowcol else (1, 1)
        step_x, step_y = width + int(spacing[1]), height + int(spacing[2])
        x0 = -(columns * width + (columns - 1) * int(spacing[1])) / 2 + width / 2
        y0 = -(rows * height + (rows - 1) * int(spacing[2])) / 2 + height / 2
        if origin:
            x0, y0 = x0 + int(origin[1]), y0 + int(origin[2])
        centers = [(x0 + column * step_x, y0 + row * step_y) for row in range(rows) for column in range(columns)]
        cuts_of[name] = {stack[2]: [(x - width / 2, y - height / 2, x + width / 2, y + height / 2)
                                    for x, y in centers]}
        return
    rects = re.findall(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
    if not rects or "+ POLYGON" in item:
        raise Failure(f"via {name}: unread via")
    cuts_of[name] = {}
    for layer, x1, y1, x2, y2 in rects:
        x1, x2 = sorted((int(x1), int(x2)))
        y1, y2 = sorted((int(y1), int(y2)))
        cuts_of[name].setdefault(layer, []).append((x1, y1, x2, y2))


def special_wires(item):
    """Yields (layer, width, points, via) for each routed path of a special net."""
    if re.search(r"\+ (?:RECT|POLYGON|VIA) ", item):
        raise Failure(f"special net {item.split()[1]}: shapes outside paths are not read")
    chunks = re.split(r" (?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) ", item.rstrip(" ;"))
    for index, chunk in enumerate(chunks[1:], 1):
        match = re.fullmatch(r"(\S+) (\d+)(?: \+ SHAPE \S+)?(?: \+ STYLE \d+)?(?: \+ MASK \d+)?"
                             r"((?: \( \S+ \S+(?: \S+)? \))+)(?: (?!\+)(\S+))?( \+ .*)?", chunk)
        if not match:
            raise Failure(f"special net {item.split()[1]}: unread path {chunk[:120]}")
        if match[5] and (index < len(chunks) - 1 or match[5].split()[1] not in NET_KEYS):
            raise Failure(f"special net {item.split()[1]}: unread path {chunk[:120]}")
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match[3]):
            last = points[-1] if points else (None, None)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if None in point:
                raise Failure(f"special net {item.split()[1]}: a path starts with *")
            points.append(point)
        yield match[1], int(match[2]), points, match[4]


def read_def(path, masters, segments, cut_names):
    components = None
    rows, cells, rails = [], {}, {}
    cuts_of, spans = {}, {}
    rail_ys = {segment["y"] for segment in segments}
    try:
        layout = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with layout:
        for line in layout:
            if line.startswith("ROW "):
                words = line.split()
                rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                             "orient": words[5], "count": int(words[7]), "step": int(words[11])})
            elif line.startswith("VIAS "):
                for item in def_items(layout, "VIAS"):
                    via_cuts(item, cuts_of)
                cuts_of = {name: {layer: [((x1 + x2) / 2, (y1 + y2) / 2) for x1, y1, x2, y2 in rects]
                                  for layer, rects in layers.items()} for name, layers in cuts_of.items()}
            elif line.startswith("COMPONENTS "):
                components = 0
                for item in def_items(layout, "COMPONENTS"):
                    components += 1
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
                    words = item.split()
                    if words[2] not in masters:
                        raise Failure(f"{path}: master {words[2]} of {words[1]} is in no LEF read")
                    if match:
                        cells[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
            elif line.startswith("SPECIALNETS "):
                for item in def_items(layout, "SPECIALNETS"):
                    net = item.split()[1]
                    for layer, width, points, via in special_wires(item):
                        if via:
                            if via not in cuts_of:
                                raise Failure(f"{path}: via {via} is not defined")
                            x, y = points[-1]
                            for cut, offsets in cuts_of[via].items():
                                low, high = spans.setdefault((via, cut), (min(dy for _, dy in offsets),
                                                                          max(dy for _, dy in offsets)))
                                if cut not in cut_names or not any(y + low - 50 <= rail <= y + high + 50
                                                                   for rail in rail_ys):
                                    continue
                                rails.setdefault((net, "cut", cut), []).extend(
                                    (x + dx, y + dy) for dx, dy in offsets if min(abs(y + dy - rail) for rail in rail_ys) <= 50)
                        elif len(points) == 2 and points[0][1] == points[1][1] and points[0][1] in rail_ys:
                            (x1, y), (x2, _) = points
                            rails.setdefault((net, "wire", layer), []).append((min(x1, x2), max(x1, x2), y, width))
    if components is None:
        raise Failure(f"{path}: no COMPONENTS section")
    return rows, cells, components, rails


def rail_of(master, orient, height, edge):
    """Names the supply pin that a cell puts on its bottom (edge 0) or top (edge 1) boundary."""
    names = []
    for pin, shapes in master["rails"].items():
        for layer, (x1, y1, x2, y2) in shapes:
            if orient in ("FS", "S"):
                y1, y2 = height - y2, height - y1
            if y1 <= edge * height <= y2:
                names.append(pin)
    return names


# SIGN-OFF VOLTAGE MAP
def read_supply(folder, net):
    match = SUPPLY.search(read_text(Path(folder) / f"{net}.log"))
    if not match:
        raise Failure(f"{folder}/{net}.log: no supply voltage")
    return float(match[1])


def read_map(folder, net, supply, kept, is_cell):
    """Returns the drop in mV of each kept instance, the worst instance and the worst cell of the rest, and the count."""
    path = Path(folder) / f"{net}.voltage.csv"
    nodes, count = {}, 0
    worst = {"all": (None, float("-inf")), "cells": (None, float("-inf"))}
    try:
        table = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with table:
        reader = csv.reader(table)
        if next(reader, None) != MAP_HEADER:
            raise Failure(f"{path}: the header is not {','.join(MAP_HEADER)}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6 or row[1] != net:
                raise Failure(f"{path}:{number}: unread line {','.join(row)[:120]}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Failure(f"{path}:{number}: unread number in {','.join(row)[:120]}")
            if not math.isfinite(volts):
                raise Failure(f"{path}:{number}: no voltage in {','.join(row)[:120]}")
            count += 1
            drop = abs(supply - volts) * 1000
            if row[0] in kept:
                nodes[row[0]] = (x, y, drop)
                continue
            if drop > worst["all"][1]:
                worst["all"] = (row[0], drop)
            if drop > worst["cells"][1] and is_cell(row[0]):
                worst["cells"] = (row[0], drop)
    return nodes, worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segments", required=True, help="rails without a via up, as make rail-gaps lists them")
    parser.add_argument("--def", dest="layout", required=True, help="the signed-off DEF")
    parser.add_argument("--ir", required=True, help="sign-off folder with NET.voltage.csv and NET.log")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


def def_units(path):
    try:
        with open(path) as layout:
            for line in layout:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    return int(line.split()[3])
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    raise Failure(f"{path}: no UNITS line")


def cells_on(segment, rows, cells, masters, sites, units):
    net, y, x1, x2 = segment["net"], segment["y"], segment["x1"], segment["x2"]
    touching = [row for row in rows if y in (row["y"], row["y"] + round(sites[row["site"]][1] * units))
                and row["x"] < x2 and row["x"] + row["count"] * row["step"] > x1]
    if not touching:
        raise Failure(f"the {net} segment at y {y / units:.3f} beside {segment['macro']} matches no row")
    found = []
    for name, (master_name, x, bottom, orient) in cells.items():
        master = masters[master_name]
        if not master["class"].startswith("CORE"):
            continue
        width, height = (round(value * units) for value in master["size"])
        if x >= x2 or x + width <= x1 or y not in (bottom, bottom + height):
            continue
        pins = rail_of(master, orient, master["size"][1], 0 if bottom == y else 1)
        if pins != [net]:
            raise Failure(f"{name} ({master_name}) puts {pins or 'no pin'} on the {net} rail at y {y / units:.3f}")
        found.append(name)
    if not found:
        raise Failure(f"no cell sits on the {net} segment beside {segment['macro']}")
    segment["rows"] = [row["name"] for row in touching]
    segment["cells"] = sorted(found, key=lambda name: (cells[name][1], cells[name][2]))


def vias_on(segment, rails, units):
    net, y, x1, x2 = segment["net"], segment["y"], segment["x1"], segment["x2"]
    wires = [wire for wire in rails.get((net, "wire", segment["layer"]), [])
             if wire[2] == y and wire[0] <= x2 and wire[1] >= x1]
    if not wires:
        raise Failure(f"the DEF has no {segment['layer']} rail of {net} under the segment at y {y / units:.3f}")
    start, end = min(wire[0] for wire in wires), max(wire[1] for wire in wires)
    segment["wire"] = (start, end)
    segment["counts"], segment["feeds"] = {}, {}
    for cut in segment["cuts"]:
        xs = [x for x, cut_y in rails.get((net, "cut", cut), [])
              if abs(cut_y - y) <= segment["half"] and start <= x <= end]
        segment["counts"][cut] = sum(1 for x in xs if x1 <= x <= x2)
        segment["feeds"][cut] = (max((x for x in xs if x < x1), default=None),
                                 min((x for x in xs if x > x2), default=None))


def report(arguments):
    segments = read_segments(arguments.segments)
    masters, sites, stack = read_lefs(arguments.lef)
    units = def_units(arguments.layout)
    for segment in segments:
        x1, y1, x2, y2 = (round(value * units) for value in segment["box"])
        segment.update(x1=x1, x2=x2, y=(y1 + y2) // 2, half=(y2 - y1) / 2, cuts=cut_layers(stack, segment["layer"]))
    cut_names = {name for segment in segments for name in segment["cuts"]}
    rows, cells, components, rails = read_def(arguments.layout, masters, segments, cut_names)
    on_segment = {}
    for segment in segments:
        cells_on(segment, rows, cells, masters, sites, units)
        vias_on(segment, rails, units)
        on_segment.setdefault(segment["net"], set()).update(segment["cells"])

    # DROPS
    core_supply = max(read_supply(arguments.ir, net) for net in NETS)
    if core_supply <= 0:
        raise Failure(f"{arguments.ir}: no positive supply voltage")
    is_cell = lambda name: name in cells and masters[cells[name][0]]["class"].startswith("CORE")
    drops, rest = {}, {}
    for net in sorted(on_segment):
        nodes, rest[net], count = read_map(arguments.ir, net, read_supply(arguments.ir, net), on_segment[net], is_cell)
        if count != components:
            raise Failure(f"{arguments.ir}/{net}.voltage.csv has {count} instances and the DEF {components}")
        missing = sorted(on_segment[net] - set(nodes))
        if missing:
            raise Failure(f"{net}.voltage.csv has no voltage for {missing[0]} (and {len(missing) - 1} more)")
        if rest[net]["all"][0] is None or rest[net]["cells"][0] is None:
            raise Failure(f"{net}.voltage.csv has no cell off the segments")
        for segment in (segment for segment in segments if segment["net"] == net):
            for name in segment["cells"]:
                x, y, drops[net, name] = nodes[name]
                master, left, _, _ = cells[name]
                right = left / units + masters[master]["size"][0]
                # The map gives each cell the grid node that its pin reaches, which must lie on the segment's rail.
                if round(y * units) != segment["y"] or not left / units - 1e-3 <= x <= right + 1e-3:
                    raise Failure(f"{net}.voltage.csv puts {name} at ({x:.3f}, {y:.3f}), off its rail")

    # TABLE
    percent = lambda millivolts: millivolts / (core_supply * 1000) * 100
    where = lambda x: "none" if x is None else f"{x / units:.3f}"
    failed = []
    print(f"supply {core_supply:.3f} V, drops in mV and in % of it")
    for segment in segments:
        net, names = segment["net"], segment["cells"]
        print()
        print(f"{net} {segment['layer']} segment ({segment['x1'] / units:.3f} to {segment['x2'] / units:.3f}, "
              f"y {segment['y'] / units:.3f}) beside {segment['macro']}, rows {' '.join(segment['rows'])}")
        print(f"  {segment['layer']} rail of {net} runs {segment['wire'][0] / units:.3f} "
              f"to {segment['wire'][1] / units:.3f}")
        for cut in segment["cuts"]:
            west, east = segment["feeds"][cut]
            print(f"  {cut} cuts on the segment: {segment['counts'][cut]}, "
                  f"nearest outside: west {where(west)}, east {where(east)}")
        print(f"  {'cell':58} {'master':26} {'x':>9} {'y':>9} {'mV':>7} {'%':>7}")
        for name in names:
            master, x, y, _ = cells[name]
            drop = drops[net, name]
            print(f"  {name:58} {master:26} {x / units:9.3f} {y / units:9.3f} {drop:7.3f} {percent(drop):7.3f}")
        worst_name = max(names, key=lambda name: drops[net, name])
        worst = drops[net, worst_name]
        logic = [name for name in names if masters[cells[name][0]]["class"] in LOGIC]
        block_name, block_drop = rest[net]["all"]
        cell_name, cell_drop = rest[net]["cells"]
        print(f"  {len(names)} cells ({len(logic)} logic), worst {worst:.3f} mV ({percent(worst):.3f}%) at {worst_name}")
        print(f"  worst rest of {net}: {block_drop:.3f} mV ({percent(block_drop):.3f}%) at {block_name}")
        print(f"  worst rest of {net} in standard cells: {cell_drop:.3f} mV ({percent(cell_drop):.3f}%) at {cell_name}"
              + (", below this segment" if cell_drop < worst else ""))
        if worst > block_drop:
            failed.append(f"{worst_name} drops {worst:.3f} mV on {net}, over the rest's {block_drop:.3f} mV")
    print()
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    print(f"PASS: no cell on the {len(segments)} segments drops more than the worst rest of its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
