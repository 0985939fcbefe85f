#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
from pathlib import Path

from check_floorplan import overlaps, port_of, read_def, read_lefs, read_settings

ROOT = Path(__file__).resolve().parent.parent
SPARES_SCRIPT = ROOT / "flow" / "spares.tcl"
SPARE_NAME = re.compile(r"spare_(r\d+c\d+)_(\w+)$")
SPECIAL_ROLES = ("tie", "icg", "flop")
UNCOUNTED = ["TAPCELL*", "FILLER*", "DECAP*"]  # left out of the cell area
ROW_HEIGHT = 0.27
GRID_TOLERANCE = 2.0  # um, legalization's spread of an island


def read_mix(path):
    text = read_settings(path).get("spare_mix")
    if text is None:
        raise SystemExit(f"{path}: no spare_mix block")
    words = [word for line in text.splitlines() if not line.strip().startswith("#") for word in line.split()]
    if not words or len(words) % 3 or not all(count.isdigit() for count in words[2::3]):
        raise SystemExit(f"{path}: spare_mix is not a list of role, cell and count")
    groups = list(zip(words[0::3], words[1::3], (int(count) for count in words[2::3])))
    mix = {}
    for role, cell, count in groups:
        for index in range(count):
            mix[f"{role}{index}" if count > 1 else role] = (role, cell)
    return mix, groups


def read_directions(folder):
    directions = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                directions[macro][pin] = [None, "SIGNAL"]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin][0] = words[1]
            elif macro and pin and words[0] == "USE":
                directions[macro][pin][1] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return {macro: {pin: direction for pin, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
            for macro, pins in directions.items()}


def read_scan_order(path):
    flops = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "chain":
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
            raise SystemExit(f"{path}:{number}: not a chain, clock, position and flop: {line}")
        flops.add(words[3])
    if not flops:
        raise SystemExit(f"{path}: no flops")
    return flops


def pin_map(design):
    inst_pins = {}
    for name, (pins, _) in design["nets"].items():
        for owner, pin in pins:
            inst_pins.setdefault(owner, {})[pin] = name
    return inst_pins


def kind_of(mix, role):
    base = mix[role][0] if role in mix else None
    return base if base in SPECIAL_ROLES else "logic"


def cells_of(islands, mix, kind):
    return [(island, role, *cell) for island, cells in sorted(islands.items()) for role, cell in sorted(cells.items())
            if role in mix and kind_of(mix, role) == kind]


def check_mix(islands, strays, mix, groups):
    misses = [f"{name} is no island's" for name in strays]
    for island, cells in sorted(islands.items()):
        misses += [f"spare_{island}_{role} missing" for role in mix if role not in cells]
        misses += [f"spare_{island}_{role} not in the mix" for role in cells if role not in mix]
        misses += [f"spare_{island}_{role} is {cells[role][1]}" for role in cells if role in mix and cells[role][1] != mix[role][1]]
        misses += [f"spare_{island}_{role} not placed" for role in cells if cells[role][2] is None]
    roles = ", ".join(role if count == 1 else f"{role} x{count}" for role, _, count in groups)
    detail = f"{len(islands)} islands of {len(mix)} cells ({roles})"
    return not misses, "; ".join(misses[:4]) if misses else detail


def check_ties(design, islands, mix, inst_pins, outputs, directions, used):
    misses, inputs = [], 0
    for island, cells in sorted(islands.items()):
        members = {name for name, _, _ in cells.values()}
        low = None
        if "tie" in cells:
            name, master, _ = cells["tie"]
            driven = [inst_pins.get(name, {}).get(pin) for pin in sorted(outputs.get(master, ()))]
            low = driven[0] if len(driven) == 1 else None
        if low is None:
            misses.append(f"island {island} has no tie net")
            continue
        for role, (name, master, _) in sorted(cells.items()):
            kind = kind_of(mix, role)
            if role not in mix or kind == "tie" or name in used:
                continue
            wanted = {"flop": ["D"], "icg": ["ENA"]}.get(kind) or [pin for pin, way in directions[master].items() if way == "INPUT"]
            for pin in wanted:
                inputs += 1
                if inst_pins.get(name, {}).get(pin) != low:
                    misses.append(f"{name} {pin} not on {low}")
        strangers = [f"{owner} {pin}" for owner, pin in design["nets"][low][0] if owner not in members]
        if strangers:
            misses.append(f"{low} also reaches {strangers[0]}")
    detail = f"{inputs} inputs on the {len(islands)} islands' tie nets"
    return not misses, "; ".join(misses[:4]) if misses else detail


def check_outputs(design, islands, mix, inst_pins, outputs, used):
    misses, count = [], 0
    for island, role, name, master, _ in cells_of(islands, mix, "logic"):
        if name in used:
            continue
        for pin in sorted(outputs.get(master, ())):
            count += 1
            net = inst_pins.get(name, {}).get(pin)
            if net is not None and len(design["nets"][net][0]) > 1:
                misses.append(f"{name} {pin} drives {net}")
    return not misses, "; ".join(misses[:4]) if misses else f"{count} logic outputs open"


# A spare gate that a metal-only change took drives a net, and none of its inputs stays on its tie.
def check_used(design, islands, mix, inst_pins, outputs, directions, used):
    logic = {name: (island, master) for island, role, name, master, _ in cells_of(islands, mix, "logic")}
    misses = [f"{name} is no spare logic gate" for name in sorted(used) if name not in logic]
    for name in sorted(set(used) & set(logic)):
        island, master = logic[name]
        low = inst_pins.get(islands[island]["tie"][0], {}).get(sorted(outputs.get(islands[island]["tie"][1], ()))[0]) \
            if "tie" in islands[island] else None
        for pin in sorted(outputs.get(master, ())):
            net = inst_pins.get(name, {}).get(pin)
            if net is None or len(design["nets"][net][0]) < 2:
                misses.append(f"{name} {pin} drives nothing")
        for pin in [pin for pin, way in directions[master].items() if way == "INPUT"]:
            net = inst_pins.get(name, {}).get(pin)
            if net is None or net == low:
                misses.append(f"{name} {pin} {'open' if net is None else 'still on ' + net}")
    return not misses, "; ".join(misses[:4]) if misses else f"{len(used)} spare gates in use, each driving a net"


def check_scan_enable(design, islands, mix, inst_pins, outputs):
    gated = cells_of(islands, mix, "flop") + cells_of(islands, mix, "icg")
    misses = []
    for _, _, name, _, _ in gated:
        source = port_of(design, outputs, inst_pins, name, "SE") if name in inst_pins else None
        if source != "scan_en":
            misses.append(f"{name} SE from {source}")
    return not misses, "; ".join(misses[:4]) if misses else f"{len(gated)} flops and clock gates with SE on scan_en"


def check_clocks(design, islands, mix, inst_pins, outputs):
    misses, flops = [], 0
    for island, cells in sorted(islands.items()):
        if "icg" not in cells:
            misses.append(f"island {island} has no clock gate")
            continue
        gate = cells["icg"][0]
        source = port_of(design, outputs, inst_pins, gate, "CLK") if gate in inst_pins else None
        if source != "core_clk":
            misses.append(f"{gate} CLK from {source}")
        gated = inst_pins.get(gate, {}).get("GCLK")
        if gated is None:
            misses.append(f"{gate} GCLK open")
            continue
        members = [cells[role][0] for role in sorted(cells) if role in mix and kind_of(mix, role) == "flop"]
        flops += len(members)
        misses += [f"{name} CLK not on {gated}" for name in members if inst_pins.get(name, {}).get("CLK") != gated]
        allowed = {(gate, "GCLK")} | {(name, "CLK") for name in members}
        misses += [f"{gated} also reaches {owner} {pin}" for owner, pin in design["nets"][gated][0] if (owner, pin) not in allowed]
    detail = f"{len(islands)} clock gates on core_clk, each driving its island's flops alone ({flops} flops)"
    return not misses, "; ".join(misses[:4]) if misses else detail


def check_scan_order(islands, mix, path):
    ordered = read_scan_order(path)
    flops = [name for _, _, name, _, _ in cells_of(islands, mix, "flop")]
    missing = [name for name in flops if name not in ordered]
    detail = f"{len(flops)} spare flops among the {len(ordered)} flops of {path}"
    return not missing, f"{len(missing)} spare flops on no chain, such as {missing[0]}" if missing else detail


def check_keepouts(islands, floorplan, settings, classes):
    halo = float(settings["macro_halo"])
    zones = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
             for name, (master, box) in floorplan["components"].items() if box and classes.get(master) == "BLOCK"]
    macros = len(zones)
    bands = [name for name in floorplan["regions"] if name.startswith("band_")]
    zones += [(name, rect) for name in bands for rect in floorplan["regions"][name]]
    zones += [("a placement blockage", rect) for rect in floorplan["blockages"]]
    intruders = [(name, zone) for cells in islands.values() for name, _, box in cells.values()
                 for zone, rect in zones if box and overlaps(box, rect)]
    detail = (f"{sum(len(cells) for cells in islands.values())} cells clear of {macros} macros with {halo:g} um halos, "
              f"{len(bands)} bands and {len(floorplan['blockages'])} placement blockages")
    return not intruders, f"{len(intruders)} cells in keep-outs, such as {intruders[0][0]} in {intruders[0][1]}" if intruders else detail


def check_share(design, islands, sizes, classes, minimum, maximum):
    spare_names = {name for cells in islands.values() for name, _, _ in cells.values()}
    total = spare = 0.0
    for name, (master, _) in design["components"].items():
        if classes.get(master) == "BLOCK" or any(fnmatch.fnmatchcase(master, pattern) for pattern in UNCOUNTED):
            continue
        area = sizes[master][0] * sizes[master][1]
        total += area
        if name in spare_names:
            spare += area
    share = spare / total if total else 0.0
    detail = (f"{spare:.1f} um2 of spare cells, {100 * share:.2f}% of {total:.1f} um2 of standard cells "
              f"(spares included, taps, fillers and decaps left out), bounds {100 * minimum:g}% to {100 * maximum:g}%")
    return minimum <= share <= maximum, detail


def check_grid(islands, mix, sizes):
    row_width = sum(sizes[cell][0] for _, cell in mix.values())
    origins, misses, widest, tallest = {}, [], 0.0, 0.0
    for island, cells in sorted(islands.items()):
        boxes = [box for _, _, box in cells.values() if box]
        if not boxes:
            continue
        x1, y1 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        width, height = max(box[2] for box in boxes) - x1, max(box[3] for box in boxes) - y1
        widest, tallest = max(widest, width), max(tallest, height)
        if width > row_width + 2 * GRID_TOLERANCE or height > ROW_HEIGHT + 2 * GRID_TOLERANCE:
            misses.append(f"island {island} spread over {width:.2f} x {height:.2f} um")
        row, column = (int(index) for index in re.match(r"r(\d+)c(\d+)$", island).groups())
        origins[island] = (column, row, x1, y1)

    # Columns share an x and rows a y, and both follow one pitch.
    pitches, deviation = [], 0.0
    for axis, label in ((0, "column"), (1, "row")):
        groups = {}
        for origin in origins.values():
            groups.setdefault(origin[axis], []).append(origin[2 + axis])
        for index, values in sorted(groups.items()):
            deviation = max(deviation, max(values) - min(values))
            if max(values) - min(values) > GRID_TOLERANCE:
                misses.append(f"{label} {index} spans {min(values):.2f} to {max(values):.2f} um")
        centres = {index: sum(values) / len(values) for index, values in groups.items()}
        first, last = min(centres), max(centres)
        pitch = (centres[last] - centres[first]) / (last - first) if last > first else 0.0
        pitches.append((len(centres), pitch))
        for index, centre in sorted(centres.items()):
            offset = centre - centres[first] - pitch * (index - first)
            deviation = max(deviation, abs(offset))
            if abs(offset) > GRID_TOLERANCE:
                misses.append(f"{label} {index} {offset:+.2f} um off a {pitch:.2f} um pitch")
    (columns, pitch_x), (rows, pitch_y) = pitches
    detail = (f"{len(origins)} islands in {columns} columns {pitch_x:.2f} um and {rows} rows {pitch_y:.2f} um apart, "
              f"off by at most {deviation:.2f} um, islands up to {widest:.2f} um wide and {tallest:.2f} um tall")
    return not misses, "; ".join(misses[:4]) if misses else detail


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cell islands of a placed or final layout.")
    parser.add_argument("build", nargs="?", default=os.environ.get("BUILD", str(ROOT / "build" / "ppe")))
    parser.add_argument("--def", dest="layout", help="placed or final DEF, by default BUILD/6_final.def")
    parser.add_argument("--floorplan-def", help="floorplan DEF with the keep-outs, by default BUILD/2_floorplan.def")
    parser.add_argument("--settings", action="append",
                        help="flow settings, repeated for a grade's or a derivative's overrides; by default flow/setup.tcl")
    parser.add_argument("--scan-order", help="the chains' flops, by default BUILD/reports/scan_order.txt")
    parser.add_argument("--share-min", type=float, default=0.01, help="lowest share of the standard cells' area")
    parser.add_argument("--share-max", type=float, default=0.02, help="highest share of the standard cells' area")
    parser.add_argument("--used", help="spare gates that a metal-only change took, one name a line")
    args = parser.parse_args()

    settings = read_settings(*(args.settings or [ROOT / "flow" / "setup.tcl"]))
    mix, groups = read_mix(SPARES_SCRIPT)
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes, outputs, classes = read_lefs(lef_folder)
    directions = read_directions(lef_folder)
    layout = read_def(args.layout or os.path.join(args.build, "6_final.def"), sizes)
    floorplan = read_def(args.floorplan_def or os.path.join(args.build, "2_floorplan.def"), sizes)

    islands, strays = {}, []
    for name, (master, box) in layout["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            islands.setdefault(match.group(1), {})[match.group(2)] = (name, master, box)
        elif name.startswith("spare_"):
            strays.append(name)
    if not islands:
        print("FAIL mix: no spare cells")
        return 1

    inst_pins = pin_map(layout)
    used = set(Path(args.used).read_text().split()) if args.used else set()
    if args.used and not used:
        print(f"FAIL used: {args.used} names no spare")
        return 1
    results = [
        ("mix", *check_mix(islands, strays, mix, groups)),
        ("ties", *check_ties(layout, islands, mix, inst_pins, outputs, directions, used)),
        ("outputs", *check_outputs(layout, islands, mix, inst_pins, outputs, used)),
        ("scan enable", *check_scan_enable(layout, islands, mix, inst_pins, outputs)),
        ("clocks", *check_clocks(layout, islands, mix, inst_pins, outputs)),
        ("scan order", *check_scan_order(islands, mix, args.scan_order or os.path.join(args.build, "reports", "scan_order.txt"))),
        ("keep-outs", *check_keepouts(islands, floorplan, settings, classes)),
        ("share", *check_share(layout, islands, sizes, classes, args.share_min, args.share_max)),
        ("grid", *check_grid(islands, mix, sizes)),
    ]
    if used:
        results.append(("used", *check_used(layout, islands, mix, inst_pins, outputs, directions, used)))
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
