#!/usr/bin/env python3
"""Plans the metal-only revision: its changed registers, and their new logic on spare cells."""
import argparse
import json
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import eco_cones  # noqa: E402
from eco_cones import MASK, WIDTH, Library, Netlist, Prover, Signatures, endpoints, touches  # noqa: E402

SPARE_KINDS = {
    "NAND2": ("NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "NOR2": ("NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "INV": ("INVx2_ASAP7_75t_L", ["A"], "Y"),
    "BUF": ("BUFx2_ASAP7_75t_L", ["A"], "Y"),
    "XOR2": ("XOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    "AOI22": ("AOI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
    "OAI22": ("OAI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
}
DEF_UNITS = 1000.0


# LEAVES
# The ring node decodes one address among 256 for one node among 64, which random words never hit.
# Its flit register is drawn so that about half of the flits are reads or writes for this node at
# the registers in question; every other leaf is random.
class FlitLeaves(eco_cones.Leaves):
    ADDRESSES = tuple(range(16)) + (0x0C, 0x0D) * 4

    def __init__(self, seed, inverted):
        super().__init__(seed)
        self.inverted = inverted
        draw = random.Random(seed + 1)
        self.flits = []
        for _ in range(WIDTH):
            node = draw.getrandbits(6)
            own = node if draw.random() < 0.75 else draw.getrandbits(6)
            address = draw.choice(self.ADDRESSES) if draw.random() < 0.8 else draw.getrandbits(8)
            op = draw.choice((1, 2, 2, 3, 0))
            valid = 1 if draw.random() < 0.85 else 0
            data = (op << 46) | (node << 40) | (address << 32) | draw.getrandbits(32)
            self.flits.append((valid, data, own))

    def word(self, kind, name):
        match = re.fullmatch(r"u_ring_node\.(port_valid|port_data|port_id)(?:\[(\d+)\])?", name)
        if kind != "register" or not match:
            return super().word(kind, name)
        key = (kind, name)
        if key not in self.words:
            field, bit = match.group(1), int(match.group(2) or 0)
            value = 0
            for index, (valid, data, own) in enumerate(self.flits):
                level = {"port_valid": valid, "port_data": (data >> bit) & 1, "port_id": (own >> bit) & 1}[field]
                value |= level << index
            self.words[key] = ~value & MASK if name in self.inverted else value
        return self.words[key]


# A register whose cell keeps the complement of D in its state variable gets the complement drawn.
def inverted_registers(netlist, library):
    inverted = set()
    for name, (master, pins) in netlist.instances.items():
        if library.kind(master) != "flop":
            continue
        scope = {"MASK": MASK}
        for pin in pins:
            if pin != "CLK" and library.direction(master, pin) == "input":
                scope[pin] = MASK if pin == "D" else 0
        if eval(library.function(master, "next_state"), scope) & MASK == 0:
            inverted.add(eco_cones.register_name(name))
    return inverted


# CHANGED ENDPOINTS
# As for the first ECO: every endpoint is simulated, and those in reach of the ring node are proved.
def changed_endpoints(old, new, old_values, new_values, library, scope):
    old_ends = endpoints(old, old_values, library)
    new_ends = endpoints(new, new_values, library)
    missing = [key for key in new_ends if key not in old_ends]
    if missing:
        raise SystemExit(f"{len(missing)} endpoints of the changed RTL have no match, such as {missing[0]}")
    touched = touches(new_values, library, scope)
    differ, scoped = [], []
    prover = Prover(library)
    for key, end in new_ends.items():
        old_end = old_ends[key]
        if new_values.endpoint(end[0], end[1]) != old_values.endpoint(old_end[0], old_end[1]):
            differ.append(key)
            continue
        master, pins = new.instances[end[0]]
        roots = [net for pin, net in pins.items() if pin != "CLK" and library.direction(master, pin) == "input"] \
            if end[1] == "next_state" else [pins[end[1]]]
        if any(touched(net) for net in roots):
            prover.ask(prover.endpoint("new", new_values, end), prover.endpoint("old", old_values, old_end))
            scoped.append(key)
    answers = prover.run() if scoped else []
    changed = sorted(differ + [key for key, equal in zip(scoped, answers) if not equal], key=str)
    print(f"endpoints compared: {len(new_ends)}; {len(differ)} differ by simulation; {len(scoped)} in reach "
          f"of the ring node proved, {answers.count(False)} of them differ")
    return changed, old_ends, new_ends


# LITERALS
# For each changed register, the old next state d and the new one f give the change as f = d ^ t,
# f = d | s or f = d & s. The search names a few nets of the database whose product gives t or s.
def literal_cover(target_on, target_off, candidates, limit):
    chosen, remaining = [], target_off
    while remaining and len(chosen) < limit:
        best = max(candidates, key=lambda item: bin(remaining & ~item[1] & MASK).count("1"))
        gain = remaining & ~best[1] & MASK
        if not gain:
            break
        chosen.append(best[0])
        remaining &= best[1]
    return chosen, remaining == 0


def explore(old, old_values, new, new_values, library, changed, old_ends, new_ends):
    literals = []
    for net in list(old_values.input_nets) + list(old_values.drivers):
        if net.startswith("clknet") or net in ("constant0", "constant1"):
            continue
        driver = old_values.drivers.get(net)
        if driver and library.kind(old.instances[driver[0]][0]) in ("clock_gate", "physical"):
            continue
        word = old_values.value(net)
        literals.append((net, word))
        literals.append((f"~{net}", ~word & MASK))
    for key in changed:
        old_end, new_end = old_ends[key], new_ends[key]
        old_d = old.instances[old_end[0]][1]["D"]
        before = old_values.endpoint(old_end[0], old_end[1])
        after = new_values.endpoint(new_end[0], new_end[1])
        print(f"\n{key[1]}: D on {old_d}; {bin(before ^ after).count('1')} of {WIDTH} patterns change")
        if after | before == after:
            on, off, form = after & ~before & MASK, ~after & MASK, "d | t"
        elif after & before == after:
            on, off, form = before & ~after & MASK, after, "d & ~t"
        else:
            on, off, form = before ^ after, ~(before ^ after) & MASK, "d ^ t"
        candidates = [(net, word) for net, word in literals if (on & ~word & MASK) == 0]
        cover, exact = literal_cover(on, off, candidates, 4)
        print(f"  form {form}; {len(candidates)} literals hold at every changed pattern; "
              f"t = {' & '.join(cover)} {'covers' if exact else 'does not cover'}")
        for literal in cover:
            word = dict(literals)[literal]
            same = [net for net, other in literals if other == word and not net.startswith("~")][:6]
            print(f"    {literal}: nets of that function {same}")


# SPARE CELLS
def read_gates(path):
    gates, rewires = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "rewire" and len(words) == 4:
            rewires.append({"instance": words[1], "pin": words[2], "gate": words[3]})
            continue
        if len(words) < 3 or words[1] not in SPARE_KINDS or any("=" not in word for word in words[2:]):
            raise SystemExit(f"{path}:{number}: can't read {line!r}")
        pins = dict(word.split("=", 1) for word in words[2:])
        if sorted(pins) != sorted(SPARE_KINDS[words[1]][1]):
            raise SystemExit(f"{path}:{number}: {words[1]} takes pins {SPARE_KINDS[words[1]][1]}")
        gates.append({"gate": words[0], "kind": words[1], "inputs": pins})
    if not gates or not rewires:
        raise SystemExit(f"{path}: no gates or no rewired pins")
    return gates, rewires


def read_spares(path):
    spares = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0].startswith("spare_"):
            spares[words[0]] = {"master": words[1], "x": float(words[2]), "y": float(words[3])}
    if not spares:
        raise SystemExit(f"{path}: no spare cells listed")
    return spares


def read_places(path, names):
    places = {}
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        words = entry.split()
        if len(words) > 2 and words[0] == "-":
            name = words[1].replace("\\", "")
            if name in names and "(" in words:
                at = words.index("(")
                places[name] = (int(words[at + 1]) / DEF_UNITS, int(words[at + 2]) / DEF_UNITS)
    lost = sorted(set(names) - set(places))
    if lost:
        raise SystemExit(f"no placement in {path} for {lost[:5]}")
    return places


# Each group of connected gates goes to the free spares nearest to the cells of the layout that it
# joins, one gate at a time in the order of the file.
def assign_spares(gates, rewires, netlist, values, spares, def_path):
    names = {gate["gate"] for gate in gates}
    group = {name: name for name in names}

    def root(name):
        while group[name] != name:
            name = group[name]
        return name
    for gate in gates:
        for net in gate["inputs"].values():
            if net in names:
                group[root(net)] = root(gate["gate"])
    joined = {}
    for gate in gates:
        cells = joined.setdefault(root(gate["gate"]), set())
        for net in gate["inputs"].values():
            if net not in names:
                if net not in values.drivers:
                    raise SystemExit(f"gate {gate['gate']}: no driver of {net} in the layout")
                cells.add(values.drivers[net][0])
    for rewire in rewires:
        if rewire["instance"] not in netlist.instances:
            raise SystemExit(f"no instance {rewire['instance']}")
        joined.setdefault(root(rewire["gate"]), set()).add(rewire["instance"])
    places = read_places(def_path, set().union(*joined.values()))
    used = set()
    for gate in gates:
        cells = joined[root(gate["gate"])]
        centre = (sum(places[cell][0] for cell in cells) / len(cells), sum(places[cell][1] for cell in cells) / len(cells))
        master = SPARE_KINDS[gate["kind"]][0]
        free = [(math.dist(centre, (spare["x"], spare["y"])), name) for name, spare in spares.items()
                if spare["master"] == master and name not in used and name in netlist.instances]
        if not free:
            raise SystemExit(f"no free spare {master} for {gate['gate']}")
        distance, name = min(free)
        used.add(name)
        gate.update(spare=name, master=master, x=spares[name]["x"], y=spares[name]["y"],
                    centre=[round(centre[0], 3), round(centre[1], 3)], distance_um=round(distance, 3),
                    joins=sorted(cells))
    return gates


# The spare's inputs leave their tie and its output drives a new net. Every net whose pins change is
# listed, since the router takes exactly those.
def apply_patch(netlist, gates, rewires, library):
    nets = {gate["gate"]: f"eco2_{gate['gate']}" for gate in gates}
    touched = set()
    for gate in gates:
        master, pins = netlist.instances[gate["spare"]]
        kind_pins, output = SPARE_KINDS[gate["kind"]][1], SPARE_KINDS[gate["kind"]][2]
        gate["ties"] = sorted({pins[pin] for pin in kind_pins if pin in pins})
        touched.update(gate["ties"])
        for pin in kind_pins:
            pins[pin] = nets.get(gate["inputs"][pin], gate["inputs"][pin])
            touched.add(pins[pin])
        pins[output] = nets[gate["gate"]]
        touched.add(pins[output])
        gate["pins"] = {pin: pins[pin] for pin in kind_pins + [output]}
    for rewire in rewires:
        master, pins = netlist.instances[rewire["instance"]]
        rewire["old"] = pins[rewire["pin"]]
        rewire["new"] = nets[rewire["gate"]]
        pins[rewire["pin"]] = rewire["new"]
        touched.update((rewire["old"], rewire["new"]))
    return sorted(touched)


def tcl_word(text):
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit(f"name {text!r} can't be braced")
    return "{" + text + "}"


def tcl_plan(plan):
    lines = ["set plan [dict create]", "dict set plan gates {"]
    for gate in plan["gates"]:
        pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in gate["pins"].items())
        lines.append(f"  {{spare {tcl_word(gate['spare'])} pins {{{pins}}}}}")
    lines.append("}")
    lines.append("dict set plan rewired {")
    for rewire in plan["rewired"]:
        lines.append("  {" + " ".join(f"{key} {tcl_word(rewire[key])}" for key in ("instance", "pin", "old", "new")) + "}")
    lines.append("}")
    lines.append("dict set plan nets {" + " ".join(tcl_word(net) for net in plan["nets"]) + "}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", default=["u_ring_node.*", "ring_in_*"])
    parser.add_argument("--explore", action="store_true", help="print the change of each register and stop")
    parser.add_argument("--gates", help="the new logic on spare cells")
    parser.add_argument("--spares", help="spare cells of the layout, as the spare list gives them")
    parser.add_argument("--def", dest="def_path", help="the routed layout, for the places of cells")
    parser.add_argument("--plan", help="plan to write (JSON)")
    parser.add_argument("--tcl", help="the same plan as a Tcl dictionary, for the layout script")
    parser.add_argument("--used", help="the spare cells in use, one name a line")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = Library(args.liberty)
    old, new = Netlist(args.old), Netlist(args.new)
    old.resolve()
    new.resolve()
    constants = {"scan_en": 0, "test_mode": 0}
    leaves = FlitLeaves(args.seed, inverted_registers(old, library))
    old_values = Signatures(old, library, leaves, constants)
    new_values = Signatures(new, library, leaves, constants)
    changed, old_ends, new_ends = changed_endpoints(old, new, old_values, new_values, library, args.scope)
    for key in changed:
        print(f"changed {key[0]} {key[1]}")
    if args.explore:
        explore(old, old_values, new, new_values, library, changed, old_ends, new_ends)
        return
    if not (args.gates and args.spares and args.def_path and args.plan):
        raise SystemExit("a plan needs --gates, --spares, --def and --plan")

    # PLAN
    gates, rewires = read_gates(args.gates)
    changed_registers = sorted(key[1] for key in changed)
    rewired_registers = sorted(eco_cones.register_name(rewire["instance"]) for rewire in rewires)
    if changed_registers != rewired_registers:
        raise SystemExit(f"the gates rewire {rewired_registers}, but {changed_registers} changed")
    assign_spares(gates, rewires, old, old_values, read_spares(args.spares), args.def_path)
    nets = apply_patch(old, gates, rewires, library)

    # PROOF OF THE PATCHED LAYOUT
    # Every endpoint of the patched layout is simulated against the changed RTL's netlist, and those
    # in reach of the ring node are proved; nothing may differ.
    patched_values = Signatures(old, library, leaves, constants)
    left, _, _ = changed_endpoints(old, new, patched_values, new_values, library, args.scope)
    if left:
        raise SystemExit(f"the patched layout still differs at {[key[1] for key in left]}")
    print("patched layout: every endpoint equals the changed RTL's netlist")

    plan = {
        "changed": changed_registers,
        "gates": [{key: gate[key] for key in ("gate", "kind", "spare", "master", "x", "y", "centre", "distance_um",
                                               "joins", "ties", "pins")} for gate in gates],
        "rewired": [{key: rewire[key] for key in ("instance", "pin", "old", "new")} for rewire in rewires],
        "disconnected": [],
        "nets": nets,
    }
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    if args.tcl:
        Path(args.tcl).write_text(tcl_plan(plan))
    if args.used:
        Path(args.used).write_text("".join(f"{gate['spare']}\n" for gate in gates))
    for gate in gates:
        print(f"{gate['gate']:<15} {gate['kind']:<6} {gate['spare']:<24} ({gate['x']:.3f}, {gate['y']:.3f}) "
              f"{gate['distance_um']:.1f} um from the logic it joins")
    print(f"plan: {len(gates)} spare cells, {len(rewires)} pins rewired, {len(nets)} nets routed again, "
          "no cell disconnected")


if __name__ == "__main__":
    main()
