#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

KLAYOUT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout"
# V0 is the kit's lowest cut layer, between M1 and the local interconnect, and a via mask like V1 to V9,
# so a change on it is listed, not failed. Only the cells draw V0 here, and a change inside a cell fails.
ROUTING = re.compile(r"(M[1-9]|V[0-9])(\.PIN|\.LABEL)?")
SUFFIXES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
EXAMPLES = 5
AREAS = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths


# LAYER MAP
def read_layer_map(technology, properties):
    names = {}
    text = Path(technology).read_text()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"{technology} has no layer map")

    # The technology's map holds only the routing layers and a few others, so the cells' own
    # layers (well, fin, active and so on) are named from the layer properties.
    for entry in ElementTree.parse(properties).iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", (entry.findtext("source") or "").strip())
        title = re.fullmatch(r"\d+\s*/\s*\d+\s+(.+)", (entry.findtext("name") or "").strip())
        if not source or not title:
            continue
        words = title.group(1).split()
        if len(words) > 1 and words[-1].lower() in SUFFIXES:
            name = "_".join(words[:-1]) + SUFFIXES[words[-1].lower()]
        else:
            name = "_".join(words)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def layer_class(name):
    return "metal" if ROUTING.fullmatch(name) else "base"


# READING
def read_gds(path, top_name):
    if not Path(path).is_file():
        raise ValueError(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ValueError(f"{path} not read: {error}") from None
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            found = ", ".join(cell.name for cell in tops) or "none"
            raise ValueError(f"{path} has {len(tops)} top cells ({found}), name one with --top")
        top = tops[0]
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    return layout, top, layers


def text_key(text):
    return ("text", text.string, text.x, text.y)


def cell_shapes(cell, layers, transform=None):
    shapes = {}
    for index, number in layers.items():
        found = cell.shapes(index)
        if found.is_empty():
            continue
        polygons = (shape.polygon for shape in found.each(AREAS))
        texts = (shape.text for shape in found.each(db.Shapes.STexts))
        if transform is not None:
            polygons = (polygon.transformed(transform) for polygon in polygons)
            texts = (text.transformed(transform) for text in texts)
        keys = Counter(polygons)
        keys.update(map(text_key, texts))
        if sum(keys.values()) != found.size():
            raise ValueError(f"{cell.name} has shapes other than polygons, boxes, paths and texts on "
                             f"{number[0]}/{number[1]}")
        shapes[number] = keys
    return shapes


def placements(array):
    if array.is_regular_array():
        return list(array.each_cplx_trans() if array.is_complex() else array.each_trans())
    return [array.cplx_trans if array.is_complex() else array.trans]


class Side:
    def __init__(self, path, top_name, names, signatures):
        self.path = path
        self.layout, self.top, self.layers = read_gds(path, top_name)
        self.unknown = sorted(number for number in self.layers.values() if number not in names)
        routing = {index for index, number in self.layers.items()
                   if number in names and layer_class(names[number]) == "metal"}

        # Via cells hold only metal and via shapes. Their instances in the top cell are wiring, so
        # they are compared by content and position and never count as cell instances.
        self.vias = {}
        for index in self.top.each_child_cell():
            cell = self.layout.cell(index)
            if not cell.is_leaf():
                continue
            used = [layer for layer in self.layers if not cell.shapes(layer).is_empty()]
            if used and all(layer in routing for layer in used):
                content = cell_shapes(cell, self.layers)
                signature = tuple(sorted((number, tuple(sorted(map(str, shapes.elements()))))
                                         for number, shapes in content.items()))
                self.vias[index] = signatures.setdefault(signature, len(signatures))

        self.shapes = cell_shapes(self.top, self.layers)
        arrays = Counter(instance.cell_inst for instance in self.top.each_inst())
        names = {index: self.layout.cell(index).name for index in self.top.each_child_cell()}
        self.via_places = Counter()
        self.cell_places = {name: Counter() for index, name in names.items() if index not in self.vias}
        for array, count in arrays.items():
            index = array.cell_index
            if array.is_regular_array() or array.is_complex():
                places = placements(array)
            else:
                places = (array.trans,)
            if index in self.vias:
                for place in places:
                    self.via_places[(self.vias[index], place)] += count
            else:
                found = self.cell_places[names[index]]
                for place in places:
                    found[place] += count

        self.children = {}
        for name in self.cell_places:
            cell = self.layout.cell(name)
            self.children[name] = cell
            for index in cell.called_cells():
                self.children[self.layout.cell(index).name] = self.layout.cell(index)

    def via_shapes(self, places):
        cells = {signature: index for index, signature in self.vias.items()}
        shapes = {}
        for (signature, place), count in places.items():
            for number, found in cell_shapes(self.layout.cell(cells[signature]), self.layers, place).items():
                for key, copies in found.items():
                    shapes.setdefault(number, Counter())[key] += copies * count
        return shapes

    def content(self, name):
        cell = self.children[name]
        instances = Counter()
        for instance in cell.each_inst():
            instances.update((self.layout.cell(instance.cell_index).name, str(place))
                             for place in placements(instance.cell_inst))
        return cell_shapes(cell, self.layers), instances


# COMPARISON
def same(mine, theirs):
    # Counter's own equality runs in Python, far too slow for a million entries.
    return dict.__eq__(mine, theirs)


def place_text(place, scale):
    return f"{place.to_s()} ({place.disp.x * scale:.3f}, {place.disp.y * scale:.3f} um)"


def compare(first, second, names):
    failures = []
    if first.top.name != second.top.name:
        failures.append(f"top cells differ: {first.top.name} in the first, {second.top.name} in the second")
    if first.layout.dbu != second.layout.dbu:
        failures.append(f"database units differ: {first.layout.dbu:g} and {second.layout.dbu:g} um")
    for side in (first, second):
        for layer, datatype in side.unknown:
            failures.append(f"layer {layer}/{datatype} of {side.path} is not in the layer map")

    # Top cell shapes, with the vias of one side only expanded
    only_first = only_second = Counter()
    if not same(first.via_places, second.via_places):
        only_first = first.via_places - second.via_places
        only_second = second.via_places - first.via_places
    first_extra = first.via_shapes(only_first)
    second_extra = second.via_shapes(only_second)
    rows = []
    for number in sorted(set(first.shapes) | set(second.shapes) | set(first_extra) | set(second_extra)):
        mine = first.shapes.get(number, Counter())
        theirs = second.shapes.get(number, Counter())
        if number in first_extra:
            mine = mine + first_extra[number]
        if number in second_extra:
            theirs = theirs + second_extra[number]
        if same(mine, theirs):
            continue
        name = names.get(number, "unknown")
        rows.append({"layer": number[0], "datatype": number[1], "name": name,
                     "class": layer_class(name) if number in names else "unknown",
                     "only_first": sum((mine - theirs).values()), "only_second": sum((theirs - mine).values())})
    for row in rows:
        if row["class"] == "base":
            failures.append(f"{row['layer']}/{row['datatype']} {row['name']} is a base layer and differs "
                            f"in the top cell")

    # Cell instances
    scale = first.layout.dbu
    removed, added = [], []
    for name in sorted(set(first.cell_places) | set(second.cell_places)):
        mine = first.cell_places.get(name, Counter())
        theirs = second.cell_places.get(name, Counter())
        if same(mine, theirs):
            continue
        removed += [(name, place) for place in (mine - theirs).elements()]
        added += [(name, place) for place in (theirs - mine).elements()]
    for count, entries, where in ((len(removed), removed, "first"), (len(added), added, "second")):
        if count:
            examples = ", ".join(f"{name} {place_text(place, scale)}" for name, place in entries[:EXAMPLES])
            failures.append(f"{count} cell instances only in the {where}, such as {examples}")

    # Child cells by content
    changed = []
    for name in sorted(set(first.children) & set(second.children)):
        first_shapes, first_instances = first.content(name)
        second_shapes, second_instances = second.content(name)
        if first_shapes != second_shapes or first_instances != second_instances:
            layers = sorted(number for number in set(first_shapes) | set(second_shapes)
                            if first_shapes.get(number) != second_shapes.get(number))
            what = [f"{layer}/{datatype} {names.get((layer, datatype), 'unknown')}" for layer, datatype in layers]
            if first_instances != second_instances:
                what.append("instances")
            changed.append(f"{name} ({', '.join(what)})")
    if changed:
        failures.append(f"{len(changed)} child cells differ: {', '.join(changed[:EXAMPLES])}")

    figures = {
        "instances": sum(sum(places.values()) for places in first.cell_places.values()),
        "vias": sum(first.via_places.values()),
        "child_cells": len(set(first.children) & set(second.children)),
        "vias_only_first": sum(only_first.values()),
        "vias_only_second": sum(only_second.values()),
    }
    return rows, failures, figures


def print_table(rows):
    if not rows:
        print("gds layers: no layer differs")
        return
    print(f"{'layer':<8} {'name':<12} {'class':<7} {'only first':>11} {'only second':>12}")
    for row in rows:
        number = f"{row['layer']}/{row['datatype']}"
        print(f"{number:<8} {row['name']:<12} {row['class']:<7} {row['only_first']:>11} {row['only_second']:>12}")


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files of one block by layer for a metal-only ECO.")
    parser.add_argument("first", help="GDS of the released layout")
    parser.add_argument("second", help="GDS of the revision")
    parser.add_argument("--top", help="top cell, by default the only top cell of each file")
    parser.add_argument("--layer-map", default=KLAYOUT / "asap7.lyt", help="KLayout technology with the layer map")
    parser.add_argument("--layer-properties", default=KLAYOUT / "asap7.lyp", help="KLayout layer properties")
    parser.add_argument("--json", help="writes the result here too")
    options = parser.parse_args()

    started = time.time()
    record = {"first": str(options.first), "second": str(options.second)}
    try:
        names = read_layer_map(options.layer_map, options.layer_properties)
        signatures = {}
        first = Side(options.first, options.top, names, signatures)
        second = Side(options.second, options.top, names, signatures)
        rows, failures, figures = compare(first, second, names)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        record.update(verdict="FAIL", failures=[str(error)])
        if options.json:
            Path(options.json).write_text(json.dumps(record, indent=2) + "\n")
        print(f"FAIL gds layers: {error}")
        return 1

    seconds = time.time() - started
    verdict = "FAIL" if failures else "PASS"
    record.update(top=[first.top.name, second.top.name], verdict=verdict, layers=rows, failures=failures,
                  seconds=round(seconds, 1), **figures)
    if options.json:
        Path(options.json).write_text(json.dumps(record, indent=2) + "\n")

    print_table(rows)
    for failure in failures:
        print(f"FAIL gds layers: {failure}")
    metal = [row["name"] for row in rows if row["class"] == "metal"]
    listed = f"{len(metal)} metal and via layers differ ({', '.join(metal)})" if metal else "no metal layer differs"
    print(f"{verdict} gds layers: {listed}, {len(failures)} base changes; {figures['instances']} cell instances, "
          f"{figures['vias']} vias ({figures['vias_only_first']} only in the first, {figures['vias_only_second']} "
          f"only in the second), {figures['child_cells']} child cells compared in {seconds:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
