#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

METAL = re.compile(r"^M\d+$")
TOLERANCE = 0.0005   # um, half a database unit

# (x, y) of a pin shape at orientation, about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class View:
    def __init__(self):
        self.size = None          # (width, height) in um
        self.origin = (0.0, 0.0)
        self.pins = {}            # name: {"direction", "use", "shapes": [(layer, box)]}
        self.obstructions = {}    # layer: [box]
        self.wires = {}           # layer: bounding box of the layout's wires, DEF only


def widen(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def normal(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# LEF
def read_lef(path, cell):
    view = View()
    macro = pin = layer = None
    in_obs = found = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
            found |= macro == cell
        elif macro != cell:
            continue
        elif key == "SIZE":
            view.size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            view.origin = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = words[1]
            view.pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif key == "OBS":
            in_obs = True
        elif key == "DIRECTION" and pin:
            view.pins[pin]["direction"] = words[1]
        elif key == "USE" and pin:
            view.pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = [float(word) for word in words[1:] if not word.isalpha()][-4:]
            box = normal(*numbers)
            if in_obs:
                view.obstructions.setdefault(layer, []).append(box)
            elif pin:
                view.pins[pin]["shapes"].append((layer, box))
        elif key in ("POLYGON", "VIA"):
            raise ValueError(f"{path}: {key} in {pin or 'OBS'} is not read by this check")
        elif key == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == cell:
                macro = None
        elif key == "END" and in_obs:
            in_obs = False
    if not found:
        raise ValueError(f"{path}: no MACRO {cell}")
    return view


# DEF
def def_records(lines, section):
    record = []
    for line in lines:
        if line.startswith(f"END {section}"):
            return
        record.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(record).replace(";", " ").split()
            record = []


def read_pin(words, scale, view):
    name = words[1]
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    shapes = []
    index = 2

    def place(x, y, orientation):
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in shapes:
            a = turn(x1, y1)
            b = turn(x2, y2)
            pin["shapes"].append((layer, normal((a[0] + x) / scale, (a[1] + y) / scale,
                                                (b[0] + x) / scale, (b[1] + y) / scale)))
        shapes.clear()

    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = []
            index += 2
            while len(numbers) < 4:
                if re.fullmatch(r"-?\d+", words[index]):
                    numbers.append(int(words[index]))
                index += 1
            shapes.append((layer, tuple(numbers)))
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            place(int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
            continue
        elif word in ("POLYGON", "VIA"):
            raise ValueError(f"pin {name}: {word} is not read by this check")
        index += 1
    if shapes:
        raise ValueError(f"pin {name}: shapes without a placement")
    view.pins[name] = pin


def read_wires(words, scale, view):
    layer = None
    last = [0, 0]
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") or (word == "SHIELD" and index > 1):
            layer = words[index + 1]
            index += 2
            continue
        if word == "(" and layer and index + 2 < len(words):
            for axis in (0, 1):
                value = words[index + 1 + axis]
                if value != "*":
                    last[axis] = int(value)
            point = (last[0] / scale, last[1] / scale)
            view.wires[layer] = widen(view.wires.get(layer), point + point)
            index += 3
            continue
        if word == "RECT":
            index += 7   # a patch, in offsets from the point before it
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "WIDTH", "MASK", "STYLE"):
            index += 3
            continue
        index += 1


def read_def(path):
    view = View()
    scale = 1000.0
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: DIEAREA is not a rectangle")
                view.origin = (numbers[0] / scale, numbers[1] / scale)
                view.size = ((numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale)
            elif words[0] == "PINS":
                for record in def_records(lines, "PINS"):
                    if record and record[0] == "-":
                        read_pin(record, scale, view)
            elif words[0] in ("SPECIALNETS", "NETS"):
                for record in def_records(lines, words[0]):
                    read_wires(record, scale, view)
    if view.size is None:
        raise ValueError(f"{path}: no DIEAREA")
    return view


# CHECKS
def same_box(a, b):
    return all(abs(p - q) <= TOLERANCE for p, q in zip(a, b))


def box_text(box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*box)


def shifted(box, origin):
    return (box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1])


def check_die(lef, layout):
    width, height = lef.size
    good = same_box((0, 0, width, height), (0, 0) + layout.size) and same_box(lef.origin + lef.origin, (0, 0, 0, 0))
    verdict = "PASS" if good else "FAIL"
    print(f"{verdict} lef die: {width:.3f} x {height:.3f} um at origin {lef.origin[0]:g} {lef.origin[1]:g}, "
          f"layout {layout.size[0]:.3f} x {layout.size[1]:.3f} um")
    return good


def check_pins(lef, layout):
    good = True
    for name in sorted(set(layout.pins) - set(lef.pins)):
        print(f"FAIL lef pin {name}: in the layout, not in the LEF")
        good = False
    for name in sorted(set(lef.pins) - set(layout.pins)):
        print(f"FAIL lef pin {name}: in the LEF, not in the layout")
        good = False
    shapes = 0
    for name in sorted(set(lef.pins) & set(layout.pins)):
        ours, theirs = lef.pins[name], layout.pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                print(f"FAIL lef pin {name}: {key} {ours[key]} in the LEF, {theirs[key]} in the layout")
                good = False
        wanted = sorted((layer, shifted(box, layout.origin)) for layer, box in theirs["shapes"])
        given = sorted(ours["shapes"])
        unmatched = list(given)
        for layer, box in wanted:
            match = next((item for item in unmatched if item[0] == layer and same_box(item[1], box)), None)
            if match is None:
                near = [f"{item[0]} {box_text(item[1])}" for item in given if item[0] == layer][:2]
                print(f"FAIL lef pin {name}: layout shape {layer} {box_text(box)} is not in the LEF "
                      f"(LEF has {', '.join(near) or 'nothing on ' + layer})")
                good = False
            else:
                unmatched.remove(match)
        for layer, box in unmatched:
            print(f"FAIL lef pin {name}: LEF shape {layer} {box_text(box)} is not in the layout")
            good = False
        shapes += len(wanted)
    layers = sorted({layer for pin in lef.pins.values() for layer, _ in pin["shapes"]}, key=layer_order)
    if good:
        print(f"PASS lef pins: {len(lef.pins)} pins with {shapes} shapes on {', '.join(layers)}, "
              f"names, directions, uses, layers and boxes as the layout's")
    return good


def layer_order(name):
    digits = re.sub(r"\D", "", name)
    return (not METAL.match(name), int(digits) if digits else 0, name)


def check_obstructions(lef, layout):
    good = True
    used = {layer for layer in layout.wires if METAL.match(layer)}
    used |= {layer for pin in layout.pins.values() for layer, _ in pin["shapes"] if METAL.match(layer)}
    blocked = {layer for layer in lef.obstructions if METAL.match(layer)}
    pinned = {layer for pin in lef.pins.values() for layer, _ in pin["shapes"]}
    for layer in sorted(used - blocked, key=layer_order):
        print(f"FAIL lef obstructions: the layout has wires on {layer}, which the LEF leaves open")
        good = False
    for layer in sorted((blocked | pinned) - used, key=layer_order):
        print(f"FAIL lef obstructions: the LEF blocks or pins {layer}, which the layout leaves free")
        good = False
    for layer in sorted(used & blocked, key=layer_order):
        wires = layout.wires.get(layer)
        if wires is None:
            continue
        wires = shifted(wires, layout.origin)
        cover = None
        for box in lef.obstructions[layer]:
            cover = widen(cover, box)
        if not (cover[0] - TOLERANCE <= wires[0] and cover[1] - TOLERANCE <= wires[1]
                and wires[2] <= cover[2] + TOLERANCE and wires[3] <= cover[3] + TOLERANCE):
            print(f"FAIL lef obstructions: {layer} wires span {box_text(wires)}, the LEF blocks {box_text(cover)}")
            good = False
    others = sorted(set(lef.obstructions) - blocked)
    if good:
        print(f"PASS lef obstructions: {', '.join(sorted(blocked, key=layer_order))} blocked over the layout's wires, "
              f"as the layout uses; other layers blocked: {', '.join(others) or 'none'}")
    return good


# GDS
def layer_map(tech):
    text = Path(tech).read_text()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def check_gds(lef, path, tech, cell):
    import klayout.db as db

    numbers = layer_map(tech)
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell)
    if top is None:
        print(f"FAIL gds: no cell {cell} in {path}")
        return False
    scale = layout.dbu

    def index(name):
        if name not in numbers:
            return None
        return layout.find_layer(*numbers[name])

    def boxes(name):
        layer = index(name)
        if layer is None:
            return []
        return [(shape.bbox().left * scale, shape.bbox().bottom * scale, shape.bbox().right * scale,
                 shape.bbox().top * scale) for shape in top.shapes(layer).each(db.Shapes.SBoxes | db.Shapes.SPolygons)]

    good = True
    die = boxes("DIEAREA")
    width, height = lef.size
    if len(die) != 1 or not same_box(die[0], (0, 0, width, height)):
        print(f"FAIL gds die: {', '.join(box_text(box) for box in die) or 'no die area'}, "
              f"the LEF {width:.3f} x {height:.3f} um")
        good = False
    else:
        print(f"PASS gds die: {width:.3f} x {height:.3f} um, as the LEF")

    layers = sorted({layer for pin in lef.pins.values() for layer, _ in pin["shapes"]}, key=layer_order)
    metals = sorted((name for name in numbers if METAL.match(name)), key=layer_order)
    found = {}
    for layer in metals:
        label_layer = index(f"{layer}.LABEL")
        if label_layer is None:
            continue
        for text in top.shapes(label_layer).each(db.Shapes.STexts):
            point = text.text.trans.disp
            found.setdefault(text.text.string, []).append((layer, point.x * scale, point.y * scale))
    pin_boxes = {layer: boxes(f"{layer}.PIN") for layer in metals}
    shapes = 0
    for name, pin in sorted(lef.pins.items()):
        for layer, box in pin["shapes"]:
            shapes += 1
            if not any(same_box(box, other) for other in pin_boxes.get(layer, [])):
                print(f"FAIL gds pin {name}: LEF shape {layer} {box_text(box)} has no pin shape in the GDS")
                good = False
        labels = found.pop(name, [])
        inside = [label for label in labels if any(
            label[0] == layer and box[0] - TOLERANCE <= label[1] <= box[2] + TOLERANCE
            and box[1] - TOLERANCE <= label[2] <= box[3] + TOLERANCE for layer, box in pin["shapes"])]
        if not inside:
            print(f"FAIL gds pin {name}: no label on one of its LEF shapes (labels at {labels or 'none'})")
            good = False
    for name in sorted(found):
        print(f"FAIL gds pin {name}: labelled in the GDS, not in the LEF")
        good = False
    extra = sum(len(items) for items in pin_boxes.values()) - shapes
    if extra > 0:
        print(f"FAIL gds pins: {extra} pin shapes in the GDS beyond the LEF's {shapes}")
        good = False
    if good:
        print(f"PASS gds pins: {len(lef.pins)} labels and {shapes} pin shapes on {', '.join(layers)}, as the LEF")

    drawn = set()
    for layer in metals:
        number = index(layer)
        if number is not None and not top.begin_shapes_rec(number).at_end():
            drawn.add(layer)
    blocked = {layer for layer in lef.obstructions if METAL.match(layer)}
    if drawn != blocked:
        print(f"FAIL gds layers: metal drawn on {', '.join(sorted(drawn, key=layer_order))}, "
              f"the LEF blocks {', '.join(sorted(blocked, key=layer_order))}")
        good = False
    else:
        free = [layer for layer in metals if layer not in drawn]
        print(f"PASS gds layers: metal drawn on {', '.join(sorted(drawn, key=layer_order))} as the LEF blocks, "
              f"{', '.join(free) or 'none'} free")
    return good


def main():
    parser = argparse.ArgumentParser(description="Compares the block's LEF abstract with the routed layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--gds", help="final GDS, compared for die, pins and layers too")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7", "KLayout", "asap7.lyt"),
                        help="KLayout technology with the GDS layer map")
    parser.add_argument("--cell", default="ppe")
    options = parser.parse_args()

    try:
        lef = read_lef(options.lef, options.cell)
        layout = read_def(options.layout)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL lef: {error}")
        return 1
    if lef.size is None:
        print(f"FAIL lef: {options.lef} has no SIZE")
        return 1
    results = [check_die(lef, layout), check_pins(lef, layout), check_obstructions(lef, layout)]
    if options.gds:
        try:
            results.append(check_gds(lef, options.gds, options.tech, options.cell))
        except (OSError, RuntimeError, ImportError) as error:
            print(f"FAIL gds: {error}")
            results.append(False)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
