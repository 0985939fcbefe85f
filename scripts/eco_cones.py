#!/usr/bin/env python3
"""Compares a routed netlist with the netlist of a changed RTL and plans the functional patch."""
import argparse
import fnmatch
import json
import random
import subprocess
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_cells  # noqa: E402

WIDTH = 2048
MASK = (1 << WIDTH) - 1
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
STATEMENT = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs, self.outputs = [], []
        self.instances = {}   # name: [master, {pin: net}]
        self.aliases = {}
        self.read(path)

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def read(self, path):
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            words = statement.split()
            if not words or words[0] in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
                continue
            if words[0] in ("input", "output"):
                match = re.match(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                direction, high, low, names = match.groups()
                bits = [""] if high is None else [f"[{bit}]" for bit in range(min(int(high), int(low)),
                                                                            max(int(high), int(low)) + 1)]
                for name in re.findall(r"\\\S+|[\w$]+", names):
                    for bit in bits:
                        (self.inputs if direction == "input" else self.outputs).append(unescape(name) + bit)
                continue
            if words[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=", 1)
                left, right = net_name(left), net_name(right)
                if right in ("1'b0", "1'b1", "1'h0", "1'h1"):
                    self.aliases[left] = "constant" + right[-1]
                else:
                    self.aliases[left] = right
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"{path}: cannot read statement {statement.strip()[:80]!r}")
            master, name, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [part for part in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            self.instances[unescape(name)] = [master, pins]

    def resolve(self):
        for master, pins in self.instances.values():
            for pin in pins:
                pins[pin] = self.net(pins[pin])
        self.outputs_net = {port: self.net(port) for port in self.outputs}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def register_name(instance):
    return FLOP_SUFFIX.sub("", instance)


# CELL FUNCTIONS
# Each function becomes a Python expression on WIDTH-bit integers; the result is masked once.
def python_function(text):
    expression = liberty_cells.to_verilog(text)
    expression = expression.replace("1'b0", "0").replace("1'b1", "MASK")
    return compile(expression, text, "eval")


class Library:
    def __init__(self, paths):
        self.cells = liberty_cells.read_cells(paths)
        self.compiled = {}

    def kind(self, master):
        if PHYSICAL.match(master):
            return "physical"
        if MACRO.match(master):
            return "macro"
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"no Liberty cell {master}")
        if cell["icg"]:
            return "clock_gate"
        if cell["ff"]:
            return "flop"
        if cell["latch"]:
            raise SystemExit(f"latch cell {master} is not handled")
        return "logic"

    def direction(self, master, pin):
        if MACRO.match(master):
            return None
        return self.cells[master]["pins"][pin]["direction"]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.cells[master]
            if pin in cell["pins"] and cell["pins"][pin]["function"]:
                self.compiled[key] = python_function(cell["pins"][pin]["function"])
            elif cell["ff"] and pin == "next_state":
                self.compiled[key] = python_function(cell["ff"]["next_state"])
            else:
                raise SystemExit(f"no function for {master}/{pin}")
        return self.compiled[key]


# PROOFS
# Random words miss rare cases such as one register address among 256, so every match inside the
# changed logic is proved with an SMT solver before it is used.
def smt_expression(text):
    tokens = re.findall(r"~|&|\||\^|\(|\)|1'b[01]|\w+", liberty_cells.to_verilog(text))
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "~":
            return f"(not {primary()})"
        if token == "(":
            inner = either()
            take()
            return inner
        if token.startswith("1'b"):
            return "true" if token.endswith("1") else "false"
        return "{" + token + "}"

    def chain(operator, symbol, lower):
        terms = [lower()]
        while position < len(tokens) and tokens[position] == symbol:
            take()
            terms.append(lower())
        return terms[0] if len(terms) == 1 else f"({operator} {' '.join(terms)})"

    def product():
        return chain("and", "&", primary)

    def exclusive():
        return chain("xor", "^", product)

    def either():
        return chain("or", "|", exclusive)

    return either()


class Prover:
    def __init__(self, library):
        self.library = library
        self.expressions = {}
        self.lines = []
        self.declared = set()
        self.queries = []

    def symbol(self, tag, values, net):
        name = f"|{tag}:{net}|"
        if name in self.declared:
            return name
        self.declared.add(name)
        stack = [(net, False)]
        order = []
        seen = set()
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            for child in self.children(values, current):
                if f"|{tag}:{child}|" not in self.declared:
                    stack.append((child, False))
        for current in order:
            self.define(tag, values, current)
        return name

    def children(self, values, net):
        if values.leaf_of(net) is not None:
            return []
        master, pins = values.netlist.instances[values.drivers[net][0]]
        return [pins[pin] for pin in pins if self.library.direction(master, pin) == "input"]

    # A register's next state, with its scan pins held as the netlist's constants give them.
    def next_state(self, tag, values, name):
        master, pins = values.netlist.instances[name]
        body = smt_expression(self.library.cells[master]["ff"]["next_state"])
        for pin, net in pins.items():
            if pin != "CLK":
                body = body.replace("{" + pin + "}", self.symbol(tag, values, net))
        return body

    def endpoint(self, tag, values, end):
        name, pin, _ = end
        if name is None:
            return self.symbol(tag, values, values.netlist.outputs_net[pin])
        if pin == "next_state":
            return self.next_state(tag, values, name)
        return self.symbol(tag, values, values.netlist.instances[name][1][pin])

    def define(self, tag, values, net):
        name = f"|{tag}:{net}|"
        self.declared.add(name)
        leaf = values.leaf_of(net)
        if leaf is not None:
            if isinstance(leaf, tuple) and leaf[0] == "not register":
                expression = f"(not {self.leaf(('register', leaf[1]))})"
            else:
                expression = self.leaf(leaf)
            self.lines.append(f"(define-fun {name} () Bool {expression})")
            return
        driver = values.drivers[net]
        master, pins = values.netlist.instances[driver[0]]
        body = smt_expression(self.library.cells[master]["pins"][driver[1]]["function"])
        for pin, pin_net in pins.items():
            body = body.replace("{" + pin + "}", f"|{tag}:{pin_net}|")
        self.lines.append(f"(define-fun {name} () Bool {body})")

    def leaf(self, leaf):
        if leaf in ("true", "false"):
            return leaf
        name = f"|leaf:{leaf[0]}:{leaf[1]}|"
        if name not in self.declared:
            self.declared.add(name)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def ask(self, first, second):
        self.queries.append((first, second))
        return len(self.queries) - 1

    def run(self):
        script = list(self.lines)
        for first, second in self.queries:
            script += ["(push)", f"(assert (xor {first} {second}))", "(check-sat)", "(pop)"]
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script) + "\n", text=True,
                                capture_output=True, timeout=3600)
        answers = result.stdout.split()
        if len(answers) != len(self.queries) or any(answer not in ("sat", "unsat") for answer in answers):
            raise SystemExit(f"solver gave no answer to every query: {result.stdout[:200]} {result.stderr[:200]}")
        self.queries = []
        return [answer == "unsat" for answer in answers]


# SIGNATURES
# Every register's state, macro output and input port is a random word shared by both netlists, so
# that equal words mean equal functions of those leaves, as far as the random patterns can tell.
class Signatures:
    def __init__(self, netlist, library, leaves, constants):
        self.netlist = netlist
        self.library = library
        self.leaves = leaves
        self.values = {"constant0": 0, "constant1": MASK}
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            kind = library.kind(master)
            if kind == "physical":
                continue
            for pin, net in pins.items():
                if kind == "macro":
                    direction = macro_direction(pin)
                else:
                    direction = library.direction(master, pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.input_nets = {}
        for port in netlist.inputs:
            self.values[netlist.net(port)] = constants.get(port, leaves.word("port", port))
            self.input_nets[netlist.net(port)] = port
        self.constants = constants

    # The solver's view of a net that starts a cone: a constant, a port, a register's state or a
    # macro or clock gate output, or None for a net that a logic cell drives.
    def leaf_of(self, net):
        if net in ("constant0", "constant1"):
            return "true" if net == "constant1" else "false"
        if net in self.input_nets:
            port = self.input_nets[net]
            if port in self.constants:
                return "true" if self.constants[port] else "false"
            return ("port", port)
        driver = self.drivers.get(net)
        if driver is None:
            return "false"
        name, pin = driver
        master = self.netlist.instances[name][0]
        kind = self.library.kind(master)
        if kind == "flop":
            cell = self.library.cells[master]
            function = cell["pins"][pin]["function"].strip()
            if function == cell["ff"]["state"]:
                return ("register", register_name(name))
            if function == cell["ff"]["inverse"]:
                return ("not register", register_name(name))
            raise SystemExit(f"register output {master}/{pin} = {function} is not handled")
        if kind in ("macro", "clock_gate"):
            return (kind, f"{name}/{pin}")
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            kind = self.library.kind(master)
            if kind == "flop":
                state = self.leaves.word("register", register_name(name))
                cell = self.library.cells[master]["ff"]
                scope = {"MASK": MASK, cell["state"]: state, cell["inverse"]: ~state & MASK}
                self.values[current] = eval(self.library.function(master, pin), scope) & MASK
                stack.pop()
                continue
            if kind in ("macro", "clock_gate"):
                self.values[current] = self.leaves.word(kind, f"{name}/{pin}")
                stack.pop()
                continue
            inputs = [pins[other] for other in pins if self.library.direction(master, other) == "input"]
            missing = [other for other in inputs if other not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise SystemExit(f"combinational loop near {name}")
                continue
            scope = {"MASK": MASK}
            for other, other_net in pins.items():
                if self.library.direction(master, other) == "input":
                    scope[other] = self.values[other_net]
            self.values[current] = eval(self.library.function(master, pin), scope) & MASK
            stack.pop()
        return self.values[net]

    def endpoint(self, name, pin):
        master, pins = self.netlist.instances[name]
        if pin == "next_state":
            scope = {"MASK": MASK}
            for other, net in pins.items():
                if self.library.direction(master, other) == "input" and other != "CLK":
                    scope[other] = self.value(net)
            return eval(self.library.function(master, "next_state"), scope) & MASK
        return self.value(pins[pin]) if pin in pins else 0


def macro_direction(pin):
    return "output" if re.match(r"^(rd_out|rdata_out)", pin) else "input"


class Leaves:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.words = {}

    def word(self, kind, name):
        key = (kind, name)
        if key not in self.words:
            self.words[key] = self.random.getrandbits(WIDTH)
        return self.words[key]


# ENDPOINTS
# Registers are matched by name, clock gates by the registers that their clock reaches, macros and
# ports by name.
def clock_sinks(netlist, signatures, library, name):
    sinks = set()
    stack = [netlist.instances[name][1]["GCLK"]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in signatures.loads.get(net, []):
            master, pins = netlist.instances[load]
            kind = library.kind(master)
            if kind == "flop" and pin == "CLK":
                sinks.add(register_name(load))
            elif kind == "logic" and REPEATER.match(master):
                stack.extend(net for other, net in pins.items() if library.direction(master, other) == "output")
    return frozenset(sinks)


def endpoints(netlist, signatures, library):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        kind = library.kind(master)
        if kind == "flop":
            found[("register", register_name(name))] = (name, "next_state", "D")
        elif kind == "clock_gate":
            sinks = clock_sinks(netlist, signatures, library, name)
            if sinks:
                found[("clock_gate", sinks)] = (name, "ENA", "ENA")
        elif kind == "macro":
            for pin in pins:
                if macro_direction(pin) == "input" and pin not in ("clk", "rclk", "wclk"):
                    found[("macro", f"{name}/{pin}")] = (name, pin, pin)
    return found


# PATCH
# A net of the new cone that equals a net of the database, by word and then by proof, is taken from
# the database; every other cell of the cone is added.
class Patch:
    def __init__(self, old, new, old_values, new_values, library, prefix):
        self.old, self.new = old, new
        self.old_values, self.new_values = old_values, new_values
        self.library = library
        self.prefix = prefix
        self.by_word = {}
        self.by_leaf = {}
        for net in list(old_values.input_nets) + list(old_values.drivers):
            if net in old_values.drivers:
                master = old.instances[old_values.drivers[net][0]][0]
                if library.kind(master) in ("clock_gate", "physical") or net.startswith("clknet"):
                    continue
            leaf = old_values.leaf_of(net)
            if isinstance(leaf, tuple):
                self.by_leaf.setdefault(leaf, net)
            candidates = self.by_word.setdefault(old_values.value(net), [])
            if len(candidates) < 6:
                candidates.append(net)
        self.proven = {}
        self.added = {}       # new instance name: [master, {pin: net}]
        self.made = {}        # net of the new netlist: net in the patched database

    def cone(self, roots):
        nets, stack = set(), list(roots)
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            if self.new_values.leaf_of(net) is None:
                master, pins = self.new.instances[self.new_values.drivers[net][0]]
                stack.extend(pins[pin] for pin in pins if self.library.direction(master, pin) == "input")
        return nets

    def prove_matches(self, nets):
        prover = Prover(self.library)
        pairs = []
        named = 0
        for net in sorted(nets):
            leaf = self.new_values.leaf_of(net)
            if isinstance(leaf, tuple) and leaf in self.by_leaf:
                self.proven[net] = self.by_leaf[leaf]
                named += 1
                continue
            for match in self.by_word.get(self.new_values.value(net), []):
                prover.ask(prover.symbol("new", self.new_values, net), prover.symbol("old", self.old_values, match))
                pairs.append((net, match))
        for (net, match), equal in zip(pairs, prover.run() if pairs else []):
            if equal and net not in self.proven:
                self.proven[net] = match
        return named, len({net for net, _ in pairs}), len(self.proven) - named

    def net_for(self, new_net):
        if new_net in self.made:
            return self.made[new_net]
        if new_net in self.proven:
            self.made[new_net] = self.proven[new_net]
            return self.made[new_net]
        if self.new_values.leaf_of(new_net) is not None:
            raise SystemExit(f"{new_net} starts a cone but has no proven match in the database")
        name, pin = self.new_values.drivers[new_net]
        master, pins = self.new.instances[name]
        cell = f"{self.prefix}{clean(name)}"
        connections = {}
        for other, other_net in pins.items():
            if self.library.direction(master, other) == "output":
                connections[other] = f"{self.prefix}{clean(other_net)}"
                self.made[other_net] = connections[other]
        self.added[cell] = [master, connections]
        for other, other_net in pins.items():
            if self.library.direction(master, other) == "input":
                connections[other] = self.net_for(other_net)
        return self.made[new_net]


def touches(values, library, patterns):
    memo = {}

    def reach(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = values.leaf_of(current)
            if leaf is not None:
                memo[current] = isinstance(leaf, tuple) and any(
                    fnmatch.fnmatchcase(leaf[1], pattern) for pattern in patterns)
                stack.pop()
                continue
            master, pins = values.netlist.instances[values.drivers[current][0]]
            children = [pins[pin] for pin in pins if library.direction(master, pin) == "input"]
            missing = [child for child in children if child not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = any(memo[child] for child in children)
            stack.pop()
        return memo[net]
    return reach


def clean(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def dead_cells(old, old_values, library, rewired, added):
    loads = {net: set(pins) for net, pins in old_values.loads.items()}
    for name, pin, net in rewired:
        loads.get(net, set()).discard((name, pin))
    used = set()
    for master, pins in added.values():
        for pin, net in pins.items():
            if library.direction(master, pin) == "input":
                used.add(net)
    ports = set(old.outputs_net.values())
    dead = set()
    stack = [net for _, _, net in rewired]
    while stack:
        net = stack.pop()
        if net in ports or net in used or loads.get(net) or net not in old_values.drivers:
            continue
        name, _ = old_values.drivers[net]
        master, pins = old.instances[name]
        if name in dead or library.kind(master) != "logic":
            continue
        outputs = [other for other in pins if library.direction(master, other) == "output"]
        if any(loads.get(pins[other]) or pins[other] in ports or pins[other] in used for other in outputs):
            continue
        dead.add(name)
        for other, other_net in pins.items():
            if library.direction(master, other) == "input":
                loads.get(other_net, set()).discard((name, other))
                stack.append(other_net)
    return dead


# The layout tool reads the plan as a Tcl dictionary. Names hold brackets and dollar signs, so each
# is braced.
def tcl_plan(plan):
    def word(text):
        if "{" in text or "}" in text or "\\" in text:
            raise SystemExit(f"name {text!r} can't be braced")
        return "{" + text + "}"

    lines = ["set plan [dict create]", "dict set plan added {"]
    for cell in plan["added"]:
        pins = " ".join(f"{word(pin)} {word(net)}" for pin, net in cell["pins"].items())
        lines.append(f"  {{name {word(cell['name'])} master {word(cell['master'])} pins {{{pins}}}}}")
    lines.append("}")
    lines.append("dict set plan removed {")
    lines += [f"  {word(name)}" for name in plan["removed"]]
    lines.append("}")
    lines.append("dict set plan rewired {")
    for rewire in plan["rewired"]:
        lines.append("  {" + " ".join(f"{key} {word(rewire[key])}" for key in ("instance", "pin", "old", "new")) + "}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--inserted", nargs="*", default=["scan_in*", "scan_out*"],
                        help="ports that the layout added or rewired, which are not compared")
    parser.add_argument("--scope", nargs="+", default=["u_ring_node.*", "ring_in_*"],
                        help="registers and ports whose cones are proved, not only simulated")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--plan", required=True, help="patch plan to write (JSON)")
    parser.add_argument("--tcl", help="the same plan as a Tcl dictionary, for the layout script")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = Library(args.liberty)
    old, new = Netlist(args.old), Netlist(args.new)
    old.resolve()
    new.resolve()
    constants = {}
    for item in args.hold:
        port, value = item.split("=")
        constants[port] = MASK if value == "1" else 0
    leaves = Leaves(args.seed)
    old_values = Signatures(old, library, leaves, constants)
    new_values = Signatures(new, library, leaves, constants)

    # ENDPOINTS OF BOTH NETLISTS
    old_ends = endpoints(old, old_values, library)
    new_ends = endpoints(new, new_values, library)
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        new_ends[("port", port)] = (None, port, None)
        if port in old.outputs:
            old_ends[("port", port)] = (None, port, None)
    missing = [key for key in new_ends if key not in old_ends]
    if missing:
        for key in missing[:20]:
            print(f"no match in the routed netlist: {key[0]} {sorted(key[1]) if key[0] == 'clock_gate' else key[1]}")
        raise SystemExit(f"{len(missing)} endpoints of the changed RTL have no match")

    def word(values, netlist, end):
        name, pin, _ = end
        if name is None:
            return values.value(netlist.outputs_net[pin])
        return values.endpoint(name, pin)

    # CHANGED ENDPOINTS
    # Random words can't tell a rare case apart, so every endpoint whose cone reaches the ring node's
    # registers or the ring's input ports is proved as well.
    touched = touches(new_values, library, args.scope)
    differ, scoped = [], []
    prover = Prover(library)
    for key, end in new_ends.items():
        if word(new_values, new, end) != word(old_values, old, old_ends[key]):
            differ.append(key)
            continue
        name, pin, _ = end
        if name is None:
            roots = [new.outputs_net[pin]]
        else:
            master, pins = new.instances[name]
            roots = [net for other, net in pins.items()
                     if other != "CLK" and library.direction(master, other) == "input"] if pin == "next_state" \
                else [pins[pin]] if pin in pins else []
        if any(touched(net) for net in roots):
            prover.ask(prover.endpoint("new", new_values, end), prover.endpoint("old", old_values, old_ends[key]))
            scoped.append(key)
    answers = prover.run() if scoped else []
    changed = differ + [key for key, equal in zip(scoped, answers) if not equal]
    print(f"endpoints compared: {len(new_ends)}; {len(differ)} differ by simulation; "
          f"{len(scoped)} in reach of the ring node proved, {answers.count(False)} of them differ")

    # NEW CONES
    patch = Patch(old, new, old_values, new_values, library, args.prefix)
    roots = []
    for key in changed:
        name, pin, _ = new_ends[key]
        if name is None:
            raise SystemExit(f"output port {pin} changed, which the patch does not handle")
        roots.append(new.instances[name][1]["D" if pin == "next_state" else pin])
    cone = patch.cone(roots)
    named, asked, proven = patch.prove_matches(cone)
    print(f"new cones: {len(cone)} nets, {named} of them registers, ports or macro pins found by name, "
          f"{asked} others with a candidate of equal words in the database, {proven} of those proved equal")
    rewired = []
    for key in sorted(changed, key=str):
        name, pin, _ = new_ends[key]
        old_name, old_pin, db_pin = old_ends[key]
        source_pin = "D" if pin == "next_state" else pin
        target = patch.net_for(new.instances[name][1][source_pin])
        old_net = old.instances[old_name][1][db_pin]
        label = key[1] if key[0] != "clock_gate" else f"gate of {len(key[1])} registers ({sorted(key[1])[0]} ...)"
        print(f"changed {key[0]} {label}: {old_name}/{db_pin} from {old_net} to {target}")
        if target != old_net:
            rewired.append((old_name, db_pin, old_net, target))
    dead = dead_cells(old, old_values, library, [(n, p, o) for n, p, o, _ in rewired], patch.added)

    plan = {
        "added": [{"name": name, "master": master, "pins": pins}
                  for name, (master, pins) in sorted(patch.added.items())],
        "rewired": [{"instance": n, "pin": p, "old": o, "new": t} for n, p, o, t in rewired],
        "removed": sorted(dead),
        "changed": [f"{key[0]} {sorted(key[1]) if key[0] == 'clock_gate' else key[1]}"
                    for key in sorted(changed, key=str)],
    }
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    if args.tcl:
        Path(args.tcl).write_text(tcl_plan(plan))
    print(f"plan: {len(patch.added)} cells added, {len(dead)} removed, {len(rewired)} pins rewired")


if __name__ == "__main__":
    main()
