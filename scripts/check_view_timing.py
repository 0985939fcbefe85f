#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

# The specification's port budgets in the functional mode, in ps from the mean clock arrival at the
# registers, and the clock each one counts from. Scan ports have the project's own budgets.
BUDGETS = [
    ("cap_valid", "cap_valid", "input", "core_clk", 400),
    ("cap_data[*]", r"cap_data\[\d+\]", "input", "core_clk", 400),
    ("cap_ready", "cap_ready", "output", "core_clk", 400),
    ("pt_in_valid", "pt_in_valid", "input", "core_clk", 550),
    ("pt_in_data[*]", r"pt_in_data\[\d+\]", "input", "core_clk", 550),
    ("pt_out_valid", "pt_out_valid", "output", "core_clk", 550),
    ("pt_out_data[*]", r"pt_out_data\[\d+\]", "output", "core_clk", 550),
    ("done", "done", "output", "core_clk", 450),
    ("ring_in_valid", "ring_in_valid", "input", "ring_clk", 4000),
    ("ring_in_data[*]", r"ring_in_data\[\d+\]", "input", "ring_clk", 4000),
    ("ring_in_id[*]", r"ring_in_id\[\d+\]", "input", "ring_clk", 4000),
    ("ring_out_valid", "ring_out_valid", "output", "ring_clk", 4000),
    ("ring_out_data[*]", r"ring_out_data\[\d+\]", "output", "ring_clk", 4000),
    ("scan_in[0:13]", r"scan_in\[([0-9]|1[0-3])\]", "input", "core_clk", 500),
    ("scan_out[0:13]", r"scan_out\[([0-9]|1[0-3])\]", "output", "core_clk", 500),
    ("scan_in[14:15]", r"scan_in\[1[45]\]", "input", "ring_clk", 4000),
    ("scan_out[14:15]", r"scan_out\[1[45]\]", "output", "ring_clk", 4000),
]
# Asynchronous resets are bounded by a maximum delay, not by a budget.
UNBUDGETED = ("core_rst_n", "ring_rst_n")
STATIC = ("scan_en", "test_mode")


def budget_of(port):
    for label, pattern, direction, clock, limit in BUDGETS:
        if re.fullmatch(pattern, port):
            return label, direction, clock, limit
    return None


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith(("/*", "//", "\\")):
            continue
        yield word


def read_liberty(path):
    words = list(tokens(Path(path).read_text()))
    position = 0

    def strip(word):
        return word[1:-1] if word.startswith('"') else word

    def arguments():
        nonlocal position
        values = []
        position += 1
        while words[position] != ")":
            if words[position] != ",":
                values.append(strip(words[position]))
            position += 1
        position += 1
        return values

    def group(kind, args):
        nonlocal position
        node = Group(kind, args)
        position += 1
        while words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                position += 1
                value = []
                while words[position] != ";":
                    value.append(strip(words[position]))
                    position += 1
                position += 1
                node.attributes[name] = " ".join(value)
            elif words[position] == "(":
                values = arguments()
                if words[position] == "{":
                    node.groups.append(group(name, values))
                else:
                    if words[position] == ";":
                        position += 1
                    node.attributes.setdefault(name, values)
            else:
                raise ValueError(f"{path}: unexpected '{words[position]}' after {name}")
        position += 1
        return node

    while position < len(words) and words[position] != "library":
        position += 1
    if position == len(words):
        raise ValueError(f"{path}: no library group")
    position += 1
    name = arguments()
    return group("library", name)


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        variables = []
        indices = []
        for axis in (1, 2):
            index = group.attributes.get(f"index_{axis}") or (template and template.attributes.get(f"index_{axis}"))
            variable = template and template.attributes.get(f"variable_{axis}")
            if index and variable:
                variables.append(variable)
                indices.append(numbers(index))
        self.variables = variables
        self.indices = indices
        self.values = numbers(group.attributes["values"])
        expected = 1
        for index in indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise ValueError(f"table {group.kind}: {len(self.values)} values for {expected} entries")

    def at(self, **point):
        if not self.indices:
            return self.values[0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            value = point.get(variable, 0.0)
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            lower = upper - 1
            fraction = (value - index[lower]) / (index[upper] - index[lower])
            weights.append([(lower, 1.0 - fraction), (upper, fraction)])
        total = 0.0
        if len(weights) == 1:
            for i, weight in weights[0]:
                total += weight * self.values[i]
        else:
            columns = len(self.indices[1])
            for i, first in weights[0]:
                for j, second in weights[1]:
                    total += first * second * self.values[i * columns + j]
        return total


def cell_model(path, cell_name):
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template") and group.args}
    cells = [group for group in library.find("cell") if group.args and group.args[0] == cell_name]
    if not cells:
        raise ValueError(f"{path}: no cell {cell_name}")
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.args[0]] = child
            elif child.kind in ("bus", "bundle"):
                collect(child)

    collect(cells[0])
    return library, templates, pins


# SDC
def read_sdc(path):
    clocks = {}
    delays = {}   # port: {"clock", "input"/"output": {"min", "max"}}
    loads = {}
    derates = {"early": 1.0, "late": 1.0}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "create_clock":
            name = words[words.index("-name") + 1]
            clocks.setdefault(name, {})["period"] = float(words[words.index("-period") + 1])
        elif command == "set_clock_uncertainty":
            side = "setup" if "-setup" in words else "hold"
            clocks.setdefault(words[-1].strip("{}"), {})[side] = float(words[2])
        elif command in ("set_input_delay", "set_output_delay"):
            direction = "input" if command == "set_input_delay" else "output"
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
            if not clock or not ports:
                raise ValueError(f"{path}: cannot read '{line[:100]}'")
            value = float(words[1])
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for port in ports.group(1).split():
                entry = delays.setdefault(port, {"clock": clock.group(1)})
                if entry["clock"] != clock.group(1):
                    raise ValueError(f"{path}: {port} has delays on two clocks")
                for side in sides:
                    entry.setdefault(direction, {})[side] = value
        elif command == "set_timing_derate" and len(words) == 3 and words[1] in ("-early", "-late"):
            derates[words[1][1:]] = float(words[2])
        elif command == "set_load":
            ports = re.search(r"\[get_ports \{([^}]*)\}\]", line)
            if ports:
                for port in ports.group(1).split():
                    loads[port] = float(words[-3])
    return clocks, delays, loads, derates


# CHECKS
def timing_groups(pin, kind, clock):
    return [group for group in pin.find("timing")
            if group.attributes.get("timing_type") == kind and group.attributes.get("related_pin") == clock]


def extreme(groups, templates, names, pick, **point):
    values = [Table(table, templates).at(**point) for group in groups for table in group.groups
              if table.kind in names]
    return pick(values) if values else None


def insertion(pins, templates, clock, slew):
    pin = pins.get(clock)
    if pin is None:
        raise ValueError(f"no clock pin {clock}")
    point = {"input_net_transition": slew}
    paths = {kind: [group for group in pin.find("timing") if group.attributes.get("timing_type") == kind]
             for kind in ("min_clock_tree_path", "max_clock_tree_path")}
    early = extreme(paths["min_clock_tree_path"], templates, ("cell_rise",), min, **point)
    late = extreme(paths["max_clock_tree_path"], templates, ("cell_rise",), max, **point)
    if early is None or late is None:
        raise ValueError(f"clock pin {clock} has no clock tree paths")
    return early, late


def check_library(path, sdc, options):
    clocks, delays, loads, derates = sdc
    early_derate, late_derate = derates["early"], derates["late"]
    try:
        library, templates, pins = cell_model(path, options.cell)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL timing {path}: {error}")
        return False
    name = library.args[0] if library.args else path
    unit = library.attributes.get("time_unit", "")
    if unit != "1ps":
        print(f"FAIL timing {name}: time unit '{unit}', the check reads 1ps")
        return False
    arrival = {}
    for clock in clocks:
        try:
            early, late = insertion(pins, templates, clock, options.clock_slew)
        except ValueError as error:
            print(f"FAIL timing {name}: {error}")
            return False
        arrival[clock] = (early + late) / 2
        print(f"timing {name}: {clock} insertion {early:.1f} to {late:.1f} ps, mean taken as {arrival[clock]:.1f} ps")

    good = True
    worst = {}
    for port, entry in sorted(delays.items()):
        clock = entry["clock"]
        budget_entry = budget_of(port)
        if port in UNBUDGETED:
            continue
        pin = pins.get(port)
        if pin is None:
            print(f"FAIL timing {name} {port}: constrained in the SDC, not in the model")
            good = False
            continue
        period = clocks[clock]["period"]
        setup = clocks[clock].get("setup", 0.0)
        hold = clocks[clock].get("hold", 0.0)
        mean = arrival[clock]
        for direction in ("input", "output"):
            if direction not in entry:
                continue
            budget = entry[direction]
            if "max" not in budget or "min" not in budget:
                print(f"FAIL timing {name} {port}: {direction} delay without both -min and -max")
                good = False
                continue
            if pin.attributes.get("direction") != direction:
                print(f"FAIL timing {name} {port}: {direction} delay on a pin of direction "
                      f"{pin.attributes.get('direction')}")
                good = False
                continue

            # The model's constraints hold the block's derates already, and its delays take the SDC's
            # derates as any cell's do, so the outside clock at the mean arrival is derated too.
            if direction == "input":
                point = {"related_pin_transition": options.clock_slew, "constrained_pin_transition": options.slew}
                names = ("rise_constraint", "fall_constraint")
                need = extreme(timing_groups(pin, "setup_rising", clock), templates, names, max, **point)
                keep = extreme(timing_groups(pin, "hold_rising", clock), templates, names, max, **point)
                if need is None or keep is None:
                    print(f"FAIL timing {name} {port}: no setup or hold check against {clock} in the model")
                    good = False
                    continue
                late_slack = period - setup - late_derate * mean - budget["max"] - need
                early_slack = early_derate * mean + budget["min"] - keep - hold
                figures = f"setup {need:.1f}, hold {keep:.1f} ps"
            else:
                point = {"input_net_transition": options.clock_slew,
                         "total_output_net_capacitance": loads.get(port, 0.0)}
                arcs = timing_groups(pin, "rising_edge", clock)
                names = ("cell_rise", "cell_fall")
                # Early times stand in the groups with an sdf_cond.
                late_arcs = [arc for arc in arcs if "sdf_cond" not in arc.attributes] or arcs
                early_arcs = [arc for arc in arcs if "sdf_cond" in arc.attributes] or arcs
                slow = extreme(late_arcs, templates, names, max, **point)
                fast = extreme(early_arcs, templates, names, min, **point)
                if slow is None or fast is None:
                    print(f"FAIL timing {name} {port}: no clock-to-output arc from {clock} in the model")
                    good = False
                    continue
                late_slack = period - setup + early_derate * mean - budget["max"] - late_derate * slow
                early_slack = early_derate * fast - late_derate * mean + budget["min"] - hold
                figures = f"clock to output {fast:.1f} to {slow:.1f} ps"
            group = budget_entry[0] if budget_entry else port
            slack = min(late_slack, early_slack)
            record = worst.get((group, direction))
            if record is None or slack < record[0]:
                worst[(group, direction)] = (slack, port, late_slack, early_slack, figures, budget, clock)

    for port, pin in sorted(pins.items()):
        if (pin.attributes.get("clock") != "true" and port not in delays and port not in UNBUDGETED + STATIC
                and options.ports.fullmatch(port)):
            print(f"FAIL timing {name} {port}: a pin of the model without a budget in the SDC")
            good = False
    for (group, direction), (_, port, late_slack, early_slack, figures, budget, clock) in sorted(worst.items()):
        verdict = "PASS" if late_slack >= 0 and early_slack >= 0 else "FAIL"
        good &= verdict == "PASS"
        print(f"{verdict} timing {name} {group} {direction}: {budget['max']:g} ps (min {budget['min']:g}) on {clock}, "
              f"worst {port} with {figures}, slack {late_slack:.1f} ps setup, {early_slack:.1f} ps hold")
    if not worst:
        print(f"FAIL timing {name}: no port budget of the SDC was compared")
        good = False
    return good


def check_budgets(sdc, selected):
    delays = sdc[1]
    good = True
    for label, pattern, direction, clock, limit in BUDGETS:
        ports = [port for port in delays if re.fullmatch(pattern, port)]
        if not ports and selected:
            continue
        if not ports:
            print(f"FAIL budget {label} {direction}: no port matches in the SDC")
            good = False
            continue
        wrong = []
        for port in ports:
            entry = delays[port]
            budget = entry.get(direction, {})
            if entry["clock"] != clock or budget.get("max") != limit or budget.get("min") != 0:
                wrong.append(f"{port} on {entry['clock']}, max {budget.get('max')}, min {budget.get('min')}")
        if wrong:
            print(f"FAIL budget {label} {direction}: {len(wrong)} of {len(ports)} ports differ from "
                  f"{limit:g} ps on {clock}, such as {wrong[0]}")
            good = False
        else:
            print(f"PASS budget {label} {direction}: {len(ports)} ports at {limit:g} ps on {clock}, min 0")
    for port in sorted(delays):
        if port not in UNBUDGETED and budget_of(port) is None:
            print(f"FAIL budget {port}: a delay in the SDC that no budget covers")
            good = False
    return good


def main():
    parser = argparse.ArgumentParser(description="Compares the block's Liberty models with the port budgets.")
    parser.add_argument("--sdc", required=True, help="functional SDC as the layout resolves it")
    parser.add_argument("--cell", default="ppe")
    parser.add_argument("--slew", type=float, default=0.0, help="data transition at the inputs, ps")
    parser.add_argument("--clock-slew", type=float, default=0.0, help="transition at the clock pins, ps")
    parser.add_argument("--ports", help="regular expression: compare only these ports")
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    try:
        sdc = read_sdc(options.sdc)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL timing: {error}")
        return 1
    selected = options.ports is not None
    options.ports = re.compile(options.ports or ".*")
    for port in [port for port in sdc[1] if not options.ports.fullmatch(port)]:
        del sdc[1][port]
    if not sdc[1]:
        print(f"FAIL timing: no port delay in {options.sdc}")
        return 1
    missing = [clock for clock, entry in sdc[0].items() if "period" not in entry]
    if not sdc[0] or missing:
        print(f"FAIL timing: {options.sdc} has no period for {', '.join(missing) or 'any clock'}")
        return 1
    results = [check_budgets(sdc, selected)]
    for path in options.libraries:
        results.append(check_library(path, sdc, options))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
