#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "scan_shift_sim.sv"
MACRO_MODELS = ROOT / "tb" / "macros"
LIBERTY_GROUPS = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]
LIBERTY_FLAVORS = ["LVT", "SLVT"]
CHAINS = 16
TEST_INPUTS = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "test_mode"]
REPEATERS = ("BUF", "INV", "CKINV", "HB")
MIN_CHECKED = 32


# LAYOUT
def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    return [item.strip() for item in match.group(1).split(";") if item.strip()] if match else []


def read_def(path):
    text = Path(path).read_text()
    design = {
        "name": re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1),
        "components": {},
        "pins": {},
        "nets": {},
    }
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        design["components"][words[1]] = words[2]
    for item in statements(text, "PINS"):
        if "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item:
            continue
        net = re.search(r"\+ NET (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        design["pins"][item.split()[1]] = (net.group(1) if net else None, direction.group(1) if direction else "INPUT")
    for item in statements(text, "NETS"):
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        name = item.split()[1]
        connections = item.split(" + ")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return design


def plain(name):
    return name.replace("\\", "")


def identifier(name):
    return "\\" + plain(name) + " "


def pin_map(design):
    pins = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner != "PIN":
                pins.setdefault(owner, {})[pin] = net
    return pins


def trace_chain(design, pins, chain):
    # Follows the shift path from the scan input through SI and QN, past repeaters.
    flops = []
    net = design["pins"][f"scan_in[{chain}]"][0]
    visited = set()
    while net is not None and net not in visited:
        visited.add(net)
        following = None
        queue = [net]
        while queue and following is None:
            for owner, pin in design["nets"].get(queue.pop(), []):
                master = design["components"].get(owner, "")
                if pin == "SI" and master.startswith("SDFH"):
                    following = owner
                    break
                if pin == "A" and master.startswith(REPEATERS) and "Y" in pins.get(owner, {}):
                    queue.append(pins[owner]["Y"])
        if following is None:
            break
        flops.append(following)
        net = pins[following].get("QN")
    return flops


# CELL MODELS
def liberty_files(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    found = []
    for group in LIBERTY_GROUPS:
        for flavor in LIBERTY_FLAVORS:
            found += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavor}_SS_*.lib*")))
    return found


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth, cell, pin, group = 0, None, None, None
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                if depth == 1 and text.startswith("cell"):
                    name = re.search(r"cell\s*\(\s*\"?([^\")]+)", text).group(1)
                    cell = {"pins": {}, "state": None, "gate": False} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and depth == 2:
                    if text.startswith("pin"):
                        pin = re.search(r"pin\s*\(\s*\"?([^\")]+)", text).group(1)
                        cell["pins"][pin] = {}
                        group = None
                    elif re.match(r"(ff|latch)\s*\(", text):
                        kind, names = re.match(r"(ff|latch)\s*\(([^)]*)\)", text).groups()
                        cell["state"] = {"kind": kind, "names": [word.strip() for word in names.split(",")]}
                        group = "state"
                        pin = None
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = True
                    else:
                        group = pin = None
                elif cell is not None and depth == 3:
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if attribute and pin is not None:
                        cell["pins"][pin][attribute.group(1)] = attribute.group(2)
                    elif attribute and group == "state":
                        cell["state"][attribute.group(1)] = attribute.group(2)
                depth += line.count("{") - line.count("}")
    return cells


def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    state = cell["state"]
    if cell["gate"]:
        # The gate's enable latch is open while the clock is low.
        test = next(pin for pin, attributes in cell["pins"].items() if attributes.get("clock_gate_test_pin") == "true")
        enable = next(pin for pin, attributes in cell["pins"].items() if attributes.get("clock_gate_enable_pin") == "true")
        clock = next(pin for pin, attributes in cell["pins"].items() if attributes.get("clock_gate_clock_pin") == "true")
        lines += ["  reg open;", f"  always_latch if (!{clock}) open = {enable} | {test};",
                  f"  assign {outputs[0]} = {clock} & open;"]
    elif state and state["kind"] == "ff":
        if "clear" in state or "preset" in state:
            raise SystemExit(f"{name}: no model for flops with a set or clear")
        stored, inverse = state["names"]
        clock = state["clocked_on"].strip()
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines += [f"  reg {stored};", f"  wire {inverse} = ~{stored};",
                  f"  always @({edge}) {stored} <= {expression(state['next_state'])};"]
    elif state and state["kind"] == "latch":
        stored, inverse = state["names"]
        lines += [f"  reg {stored};", f"  wire {inverse} = ~{stored};",
                  f"  always_latch if ({expression(state['enable'])}) {stored} = {expression(state['data_in'])};"]
    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is not None and not cell["gate"]:
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def macro_ports(path):
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire|reg|logic)?\s*(?:\[(\d+):0\])?\s*(\w+)", Path(path).read_text(), re.M):
        ports[match.group(3)] = (match.group(1), int(match.group(2) or 0) + 1)
    return ports


# NETLIST
def shift_cone(design, pins, cells, macros):
    # Cells that scan_out, or the SI, SE and clock pins of a flop, depend on. The D pins are
    # cut, so a flop that does not take SI in shift breaks its chain for certain.
    def inputs(instance):
        master = design["components"][instance]
        if master in macros:
            return [net for pin, net in pins[instance].items() if macros[master].get(re.sub(r"\[\d+\]$", "", pin), ("input",))[0] == "input"]
        wanted = ("SI", "SE", "CLK") if master.startswith("SDFH") else None
        return [net for pin, net in pins[instance].items()
                if cells[master]["pins"].get(pin, {}).get("direction") == "input" and (wanted is None or pin in wanted)]

    drivers = {}
    for instance, connections in pins.items():
        master = design["components"].get(instance)
        for pin, net in connections.items():
            if master in cells and cells[master]["pins"].get(pin, {}).get("direction") == "output":
                drivers[net] = instance
            elif master in macros and macros[master].get(re.sub(r"\[\d+\]$", "", pin), ("input",))[0] == "output":
                drivers[net] = instance
    kept = {instance for instance, master in design["components"].items() if master.startswith("SDFH") and instance in pins}
    nets = [net for instance in kept for net in inputs(instance)]
    nets += [net for name, (net, direction) in design["pins"].items() if name.startswith("scan_out[")]
    while nets:
        instance = drivers.get(nets.pop())
        if instance is not None and instance not in kept:
            kept.add(instance)
            nets += inputs(instance)
    return kept


def write_netlist(design, pins, path, models, macros, cut, kept):
    lines = [f"module {design['name']} ({', '.join(TEST_INPUTS)}, scan_in, scan_out);"]
    lines += [f"  input {name};" for name in TEST_INPUTS]
    lines += [f"  input [{CHAINS - 1}:0] scan_in;", f"  output [{CHAINS - 1}:0] scan_out;"]
    # A net named like a port is that port.
    lines += [f"  wire {identifier(net)};" for net in design["nets"] if net not in TEST_INPUTS]

    # Every functional input is held low.
    for name, (net, direction) in sorted(design["pins"].items()):
        if net is None or net not in design["nets"] or (net == name and name in TEST_INPUTS):
            continue
        bus = re.match(r"(scan_in|scan_out)\[(\d+)\]$", name)
        if direction == "INPUT":
            source = name if name in TEST_INPUTS else f"scan_in[{bus.group(2)}]" if bus else "1'b0"
            lines.append(f"  assign {identifier(net)} = {source};")
        elif bus and bus.group(1) == "scan_out":
            lines.append(f"  assign scan_out[{bus.group(2)}] = {identifier(net)};")

    for instance, master in sorted(design["components"].items()):
        if kept is not None and instance not in kept:
            continue
        connections = pins.get(instance, {})
        if master in macros:
            ports = []
            for port, (direction, width) in macros[master].items():
                bits = [connections.get(f"{port}[{bit}]" if width > 1 else port) for bit in reversed(range(width))]
                if all(bit is None for bit in bits):
                    continue
                filler = "1'b0" if direction == "input" else "1'bz"
                wires = [identifier(bit) if bit else filler for bit in bits]
                ports.append(f".{port}({{{', '.join(wires)}}})" if width > 1 else f".{port}({wires[0]})")
            lines.append(f"  {master} {identifier(instance)} ({', '.join(ports)});")
            continue
        if not connections:
            continue
        if master not in models:
            raise SystemExit(f"no model for {master} ({plain(instance)})")
        ports = [f".{pin}({identifier(net)})" for pin, net in sorted(connections.items())]
        if kept is not None and master.startswith("SDFH"):
            ports = [port if not port.startswith(".D(") else ".D(1'b0)" for port in ports]
        if cut and plain(instance) == cut:
            ports = [port if not port.startswith(".SI(") else ".SI(1'b0)" for port in ports]
        lines.append(f"  {master} {identifier(instance)} ({', '.join(ports)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# CHECK
def read_chain_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and words[0].isdigit():
            chains[int(words[0])] = {"clock": words[1], "length": int(words[2]), "parity": words[3]}
    return chains


def measured_shift(sent, seen, start):
    # The delay and inversion under which every cycle from START on repeats the input, over
    # enough cycles that a random match is out of the question.
    for delay in range(len(seen) - MIN_CHECKED + 1):
        cycles = range(max(start, delay), len(seen))
        for inverted in (0, 1):
            if len(cycles) >= MIN_CHECKED and all(seen[cycle] == sent[cycle - delay] ^ inverted for cycle in cycles):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of the placed or routed netlist.")
    parser.add_argument("build", nargs="?", default=os.environ.get("BUILD", str(ROOT / "build" / "ppe")))
    parser.add_argument("--def", dest="layout", help="layout, by default BUILD/4_place.def")
    parser.add_argument("--chains", help="chain report, by default BUILD/reports/scan_chains.txt")
    parser.add_argument("--work", help="folder for the models, netlist and simulator, by default BUILD/scan_shift")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="tie low the SI of the middle flop of CHAIN in the netlist copy")
    parser.add_argument("--whole", action="store_true", help="simulate every cell and keep the D pins (about three minutes)")
    parser.add_argument("--extra", type=int, default=64, help="cycles checked past the longest chain")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1), help="threads for the simulator's build")
    args = parser.parse_args()
    if args.extra < MIN_CHECKED:
        parser.error(f"--extra must be at least {MIN_CHECKED}")

    started = time.time()
    layout = args.layout or os.path.join(args.build, "4_place.def")
    expected = read_chain_report(args.chains or os.path.join(args.build, "reports", "scan_chains.txt"))
    work = Path(args.work or os.path.join(args.build, "scan_shift"))
    work.mkdir(parents=True, exist_ok=True)

    design = read_def(layout)
    pins = pin_map(design)
    cut = None
    if args.cut is not None:
        flops = trace_chain(design, pins, args.cut)
        if not flops:
            raise SystemExit(f"chain {args.cut} has no flops to cut")
        cut = plain(flops[len(flops) // 2])
        print(f"cut: SI of {cut}, stage {len(flops) // 2 + 1} of chain {args.cut}, tied low")

    macros = {path.stem: macro_ports(path) for path in sorted(MACRO_MODELS.glob("*.v"))}
    used = {master for instance, master in design["components"].items() if instance in pins and master not in macros}
    cells = read_liberty(liberty_files(os.environ.get("FLOW_HOME", "/opt/orfs/flow")), used)
    missing = used - set(cells)
    if missing:
        raise SystemExit(f"no Liberty function for {', '.join(sorted(missing))}")
    kept = None if args.whole else shift_cone(design, pins, cells, macros)
    (work / "cells.v").write_text("\n\n".join(cell_model(name, cells[name]) for name in sorted(cells)) + "\n")
    write_netlist(design, pins, work / "netlist.v", cells, macros, cut, kept)
    print(f"{len(kept) if kept else len(pins)} of {len(pins)} connected cells simulated")

    longest = max(chain["length"] for chain in expected.values())
    cycles = longest + args.extra
    generator = random.Random(1)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    words = [sum(sent[chain][cycle] << chain for chain in range(CHAINS)) for cycle in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in words))
    prepared = time.time()

    command = ["verilator", "--binary", "-j", str(args.jobs), "--top-module", "scan_shift_sim", "--Mdir", str(work / "obj"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
               "--x-assign", "fast", "--x-initial", "fast", "--timescale", "1ns/1ps", "-CFLAGS", "-O0",
               "--output-split", "3000", "--output-split-cfuncs", "3000",
               str(work / "cells.v"), *[str(path) for path in sorted(MACRO_MODELS.glob("*.v"))], str(work / "netlist.v"), str(BENCH)]
    with open(work / "verilator.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(Path(work / "verilator.log").read_text()[-3000:])
            raise SystemExit("the simulator could not build the netlist")
    built = time.time()
    (work / "shift.out").unlink(missing_ok=True)
    simulation = subprocess.run([str(work / "obj" / "Vscan_shift_sim"), f"+cycles={cycles}", f"+pattern={work / 'pattern.hex'}",
                                 f"+observed={work / 'shift.out'}"], capture_output=True, text=True)
    if simulation.returncode != 0:
        print(simulation.stdout[-3000:], simulation.stderr[-3000:])
        raise SystemExit("the simulation stopped")
    observed = [int(line, 16) for line in (work / "shift.out").read_text().split()]
    finished = time.time()

    passed = failed = 0
    print(f"{'chain':<6} {'clock':<9} {'length':>6} {'parity':<7} {'shift':>6} {'inverted':<8} result")
    for chain in range(CHAINS):
        wanted = expected.get(chain)
        seen = [(word >> chain) & 1 for word in observed]
        shift = measured_shift(sent[chain], seen, wanted["length"] if wanted else 0)
        good = wanted is not None and shift == (wanted["length"], int(wanted["parity"] == "odd"))
        passed += good
        failed += not good
        clock, length, parity = (wanted["clock"], wanted["length"], wanted["parity"]) if wanted else ("-", 0, "-")
        delay, inverted = (str(shift[0]), "yes" if shift[1] else "no") if shift else ("none", "-")
        print(f"{chain:<6} {clock:<9} {length:>6} {parity:<7} {delay:>6} {inverted:<8} {'PASS' if good else 'FAIL'}")
    print(f"{cycles} shift cycles; prepared in {prepared - started:.0f} s, built in {built - prepared:.0f} s, "
          f"simulated in {finished - built:.0f} s")
    print(f"shift: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
