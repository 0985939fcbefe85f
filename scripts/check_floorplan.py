#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
PIN_SIDES = {
    "west": ["pt_in_*"],
    "east": ["pt_out_*"],
    "south": ["cap_*", "core_clk", "core_rst_n", "scan_*", "test_mode"],
    "north": ["ring_*", "done"],
}
BUS_PINS = ["pt_in_*", "pt_out_*"]
BUS_LAYER = "M6"
WEST_COLUMN = ["cap", "spec", "acc"]
EAST_COLUMN = ["work0", "work2", "work1", "work3"]
ORIENTATION = {"west": "FN", "east": "N"}  # MY and R0
CORE_CHAINS = range(0, 14)
RING_CHAINS = range(14, 16)
CHAIN_SPREAD = 2  # flops between the longest and shortest chain of a clock
SYNC_FIRST_STAGES = ["*stage1_q*"]
REPEATERS = ["BUF*", "INV*", "CKINV*", "HB*"]


def read_settings(*paths):
    # A later file overrides an earlier one, as a grade's settings do the flow's.
    settings = {}
    for path in paths:
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", Path(path).read_text(), re.M):
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(folder):
    sizes, outputs, classes = {}, {}, {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and macro is None):
                macro = words[1]
                outputs[macro] = set()
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, outputs, classes


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return found


def read_def(path, sizes):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {}, "blockages": [], "regions": {},
              "nets": {}}
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        site, x, y, count, step = match.group(1), *(int(value) for value in match.groups()[1:])
        rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + sizes[site][1]))
    design["core"] = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows)]
    parts = sections(text)
    for item in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if not match:
            name, master = item.split()[1:3]
            design["components"][name] = (master, None)
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        design["components"][name] = (master, (x, y, x + width, y + height, orient))
    for item in parts.get("PINS", []):
        if "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item:
            continue
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not layer or not place:
            design["pins"][name] = None
            continue
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        box = [int(value) / scale for value in layer.groups()[1:]]
        design["pins"][name] = (layer.group(1), x + (box[0] + box[2]) / 2, y + (box[1] + box[3]) / 2)
    for item in parts.get("BLOCKAGES", []):
        for rect in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S):
            design["blockages"].append([int(value) / scale for value in rect])
    for item in parts.get("REGIONS", []):
        rects = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item.split(" + ")[0])
        design["regions"][item.split()[1]] = [[int(value) / scale for value in rect] for rect in rects]
    for item in parts.get("NETS", []):
        name = item.split()[1]
        connections = item.split(" + ")[0]
        layers = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item)
        design["nets"][name] = (re.findall(r"\( (\S+) (\S+) \)", connections), layers)
    return design


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)


def check_outline(design, settings):
    x1, y1, x2, y2 = design["die"]
    aspect = (y2 - y1) / (x2 - x1)
    target = float(settings["core_aspect"])
    passed = abs(aspect / target - 1) <= 0.01
    detail = f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, aspect {aspect:.4f} against {target}"

    # A frozen outline fixes the die to the database unit.
    frozen = settings.get("core_outline", "").split()
    if frozen:
        margin_x, margin_y = (float(value) for value in settings["core_margin"].split())
        width = float(frozen[0]) + 2 * margin_x
        height = float(frozen[1]) + 2 * margin_y
        exact = abs(x2 - x1 - width) < 5e-4 and abs(y2 - y1 - height) < 5e-4
        passed = passed and exact
        detail += f", frozen die {width:.3f} x {height:.3f} um{'' if exact else ' differs'}"
    return passed, detail


def check_utilization(floorplan, settings, sizes, maximum=None, tolerance=0.02):
    x1, y1, x2, y2 = floorplan["core"]
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan["components"].values())
    utilization = area / ((x2 - x1) * (y2 - y1))
    if maximum is not None:
        return utilization <= maximum, f"{100 * utilization:.1f}% at the floorplan, at most {100 * maximum:g}%"
    target = float(settings["core_utilization"])
    points = f"{100 * tolerance:g} point" + ("" if 100 * tolerance == 1 else "s")
    return abs(utilization - target) <= tolerance, f"{100 * utilization:.1f}% at the floorplan against {100 * target:.0f}% +- {points}"


def macros_of(design, classes):
    found = {}
    for name, (master, box) in design["components"].items():
        match = re.match(r"u_(\w+)_mem\.u_macro$", name.replace("\\", ""))
        if match and classes.get(master) == "BLOCK":
            found[match.group(1)] = box
    return found


def check_keepouts(design, settings, classes):
    halo = float(settings["macro_halo"])
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros_of(design, classes).values() if box]
    zones += design["blockages"]
    intruders = [name for name, (master, box) in design["components"].items()
                 if box and classes.get(master) != "BLOCK" and any(overlaps(box, zone) for zone in zones)]
    return not intruders, f"{len(intruders)} cells in halos or blockages" + (f", such as {intruders[0]}" if intruders else "")


def side_of(design, x, y):
    x1, y1, x2, y2 = design["die"]
    distance = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(distance, key=distance.get), min(distance.values())


def check_pins(design):
    misses = []
    for name, pin in sorted(design["pins"].items()):
        wanted = [side for side, patterns in PIN_SIDES.items() if matches(name, patterns)]
        if pin is None:
            misses.append(f"{name} not placed")
            continue
        layer, x, y = pin
        side, distance = side_of(design, x, y)
        if distance > 1.0:
            misses.append(f"{name} {distance:.1f} um inside the {side} edge")
        elif wanted and side not in wanted:
            misses.append(f"{name} on the {side} edge")
        if matches(name, BUS_PINS) and layer != BUS_LAYER:
            misses.append(f"{name} on {layer}")
    return not misses, f"{len(design['pins'])} pins, {len(misses)} misplaced" + (f", such as {misses[0]}" if misses else "")


def east_layout(macros, core, layout):
    # Pairs abut at the south and north ends of the column; spread macros span it with equal gaps.
    row = 0.27
    boxes = [macros[role] for role in EAST_COLUMN]
    gaps = [round(upper[1] - lower[3], 3) + 0.0 for lower, upper in zip(boxes, boxes[1:])]
    misses = []
    if boxes[0][1] - core[1] > row or core[3] - boxes[-1][3] > row:
        misses.append("east column short of the core's south or north edge")
    if layout == "pairs":
        if abs(gaps[0]) > row or abs(gaps[2]) > row:
            misses.append(f"east pairs apart by {gaps[0]:.3f} and {gaps[2]:.3f} um")
    elif layout == "spread":
        if max(gaps) - min(gaps) > row:
            misses.append(f"east gaps of {', '.join(f'{gap:.3f}' for gap in gaps)} um")
    else:
        misses.append(f"work_layout '{layout}' unknown")
    return misses


def check_macros(design, classes, layout="pairs", grid=0.0):
    macros = macros_of(design, classes)
    x1, y1, x2, y2 = design["core"]
    site = 0.054
    # An east column held on a track grid as well stands up to one common step of both grids short of
    # the edge.
    east_reach = math.lcm(round(site * 1000), round(grid * 1000)) / 1000 if grid > 0 else site
    misses = [f"{role} missing" for role in WEST_COLUMN + EAST_COLUMN if not macros.get(role)]
    if misses:
        return False, ", ".join(misses)
    for column, roles in (("west", WEST_COLUMN), ("east", EAST_COLUMN)):
        for role in roles:
            box = macros[role]
            if box[4] != ORIENTATION[column]:
                misses.append(f"{role} is {box[4]}")
            flush = box[0] - x1 < site if column == "west" else x2 - box[2] < east_reach
            beside_ring = role == "acc" and y2 - box[3] < site
            if not flush and not beside_ring:
                misses.append(f"{role} off the {column} edge")
        heights = [macros[role][1] for role in roles if macros[role][0] - x1 < site or column == "east"]
        if heights != sorted(heights):
            misses.append(f"{column} column out of order")
    misses += east_layout(macros, design["core"], layout)
    for role, box in macros.items():
        misses += [f"{role} overlaps {other}" for other, other_box in macros.items() if other < role and overlaps(box, other_box)]
    names = [f"{role} {box[4]} {box[0]:.3f} {box[1]:.3f}" for role, box in sorted(macros.items())]
    return not misses, "; ".join(misses) if misses else f"east column {layout}, " + ", ".join(names)


def check_layers(design):
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    high = [name for name, pin in design["pins"].items() if pin and pin[0] in LAYERS and LAYERS.index(pin[0]) > top]
    high += [name for name, (_, layers) in design["nets"].items() if any(layer in LAYERS and LAYERS.index(layer) > top for layer in layers)]
    return not high, f"{len(high)} signal pins or nets above {TOP_SIGNAL_LAYER}" + (f", such as {high[0]}" if high else "")


def port_of(design, outputs, inst_pins, inst, pin="CLK"):
    net = inst_pins[inst].get(pin)
    for _ in range(64):
        if net is None:
            return None
        pins = design["nets"][net][0]
        port = next((pin for owner, pin in pins if owner == "PIN"), None)
        if port:
            return port
        driver = next((owner for owner, pin in pins if owner in inst_pins and pin in outputs.get(design["components"][owner][0], ())), None)
        if driver is None:
            return None
        net = inst_pins[driver].get("CLK", inst_pins[driver].get("A"))
    return None


def chain_successor(design, inst_pins, net, flops):
    # The next stage may sit behind buffers and inverters that repair added.
    found, queue, seen = [], [net], {net}
    while queue:
        for owner, pin in design["nets"][queue.pop()][0]:
            if (owner == "PIN" and pin.startswith("scan_out[")) or (pin == "SI" and owner in flops):
                found.append((owner, pin))
            elif pin == "A" and matches(design["components"][owner][0], REPEATERS):
                output = inst_pins[owner].get("Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append(output)
    return found


def check_chains(design, outputs):
    inst_pins = {}
    for name, (pins, _) in design["nets"].items():
        for owner, pin in pins:
            inst_pins.setdefault(owner, {})[pin] = name
    flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    misses, seen, lengths = [], set(), {}
    for chain in range(16):
        wanted = "core_clk" if chain in CORE_CHAINS else "ring_clk"
        net = inst_pins.get("PIN", {}).get(f"scan_in[{chain}]")
        clocks, stages, problem = set(), [], None
        while net is not None:
            found = chain_successor(design, inst_pins, net, flops)
            if found == [("PIN", f"scan_out[{chain}]")]:
                break
            if len(found) != 1 or found[0][0] == "PIN":
                problem = f"chain {chain} forks or ends after {len(stages)} flops"
                break
            stage = found[0][0]
            if stage in seen:
                problem = f"chain {chain} reaches {stage} twice"
                break
            seen.add(stage)
            stages.append(stage)
            clocks.add(port_of(design, outputs, inst_pins, stage))
            net = inst_pins[stage].get("QN")
        if net is None and problem is None:
            problem = f"chain {chain} broken after {len(stages)} flops"
        if problem:
            misses.append(problem)
        elif not stages:
            misses.append(f"chain {chain} empty")
        elif clocks != {wanted}:
            misses.append(f"chain {chain} on {', '.join(sorted(str(clock) for clock in clocks))}")
        elif matches(stages[-1], SYNC_FIRST_STAGES):
            misses.append(f"chain {chain} ends on {stages[-1]}")
        else:
            lengths.setdefault(wanted, []).append(len(stages))
    if len(seen) < len(flops):
        misses.append(f"{len(flops) - len(seen)} flops on no chain")
    gates = [name for name, (master, _) in design["components"].items() if master.startswith("ICG")]
    shut = [name for name in sorted(flops) + gates if port_of(design, outputs, inst_pins, name, "SE") != "scan_en"]
    if shut:
        misses.append(f"{len(shut)} flops or clock gates without scan_en, such as {shut[0]}")
    for clock, found in lengths.items():
        if max(found) - min(found) > CHAIN_SPREAD:
            misses.append(f"{clock} chains of {min(found)} to {max(found)} flops")
    spans = ", ".join(f"{clock} {min(found)} to {max(found)}" for clock, found in sorted(lengths.items()))
    summary = f"{len(seen)} flops on 16 chains ({spans}), {len(gates)} clock gates on scan_en"
    return not misses, summary if not misses else "; ".join(misses[:4])


def main():
    parser = argparse.ArgumentParser(description="Checks the placed layout against the floorplan and scan targets.")
    parser.add_argument("build", nargs="?", default=os.environ.get("BUILD", str(ROOT / "build" / "ppe")))
    parser.add_argument("--def", dest="placed", help="placed DEF, by default BUILD/4_place.def")
    parser.add_argument("--floorplan-def", help="floorplan DEF, by default BUILD/2_floorplan.def")
    parser.add_argument("--settings", action="append",
                        help="flow settings, repeated for a grade's or a derivative's overrides; by default flow/setup.tcl")
    parser.add_argument("--chains", action="store_true", help="the scan chains must be stitched")
    parser.add_argument("--utilization-max", type=float,
                        help="upper bound on the utilization at the floorplan, in place of the settings' target")
    parser.add_argument("--utilization-tolerance", type=float, default=0.02,
                        help="allowed distance of the utilization at the floorplan from the settings' target")
    args = parser.parse_args()

    settings = read_settings(*(args.settings or [ROOT / "flow" / "setup.tcl"]))
    sizes, outputs, classes = read_lefs(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    placed = read_def(args.placed or os.path.join(args.build, "4_place.def"), sizes)
    floorplan = read_def(args.floorplan_def or os.path.join(args.build, "2_floorplan.def"), sizes)

    results = [
        ("outline", *check_outline(placed, settings)),
        ("utilization", *check_utilization(floorplan, settings, sizes, args.utilization_max, args.utilization_tolerance)),
        ("keep-outs", *check_keepouts(placed, settings, classes)),
        ("pins", *check_pins(placed)),
        ("macros", *check_macros(placed, classes, settings.get("work_layout", "pairs"),
                                 float(settings.get("macro_x_grid", 0)))),
        ("layers", *check_layers(placed)),
    ]
    if args.chains:
        results.append(("chains", *check_chains(placed, outputs)))
    else:
        print("SKIP chains: not stitched yet, checked with --chains")
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
