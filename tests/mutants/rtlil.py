#!/usr/bin/env python3
import re
import sys

STATE = re.compile(r"^\s*cell (\$\S*(ff|latch|sr|anyinit|mem)\S*)\s", re.IGNORECASE)
UNDEFINED = re.compile(r"\b\d+'[01xz]*[xz][01xz]*\b")


def fail(message):
    print(f"rtlil: {message}", file=sys.stderr)
    sys.exit(1)


def items(lines):
    # A statement takes the attributes before it along.
    statement = []
    depth = 0
    for line in lines:
        statement.append(line)
        word = line.split()[0] if line.split() else ""
        if word in ("cell", "process", "switch"):
            depth += 1
        elif word == "end":
            depth -= 1
        if depth == 0 and word != "attribute":
            yield "\n".join(statement)
            statement = []
    if statement:
        yield "\n".join(statement)


def sort_cell(statement):
    lines = statement.split("\n")
    heads = [index for index, line in enumerate(lines) if line.strip().startswith("cell ")]
    if not heads:
        return statement
    head = heads[0]
    # Parameters and connections of a cell come in hash order too.
    return "\n".join(lines[:head + 1] + sorted(lines[head + 1:-1]) + lines[-1:])


def canon(source, target):
    # Statements are written in hash order, so each module is compared as a sorted list.
    modules = {}
    name = None
    body = []
    for line in open(source).read().split("\n"):
        if line.startswith("module "):
            name, body = line, []
        elif line == "end" and name:
            modules[name] = sorted(sort_cell(statement) for statement in items(body))
            name = None
        elif name:
            body.append(line)
    with open(target, "w") as out:
        for name in sorted(modules):
            out.write(name + "\n" + "\n".join(modules[name]) + "\nend\n")


def start(source, target, resets):
    # Every $ff reads a shared input in the first cycle, named after its register without the gold. or
    # gate. prefix. A register without a partner gets an input of its own, which only widens the start.
    lines = open(source).read().split("\n")
    for number, line in enumerate(lines, 1):
        state = STATE.match(line)
        if state and state.group(1) != "$ff":
            fail(f"line {number}: {line.strip()} is not a plain register")
        stripped = line.strip()
        if stripped.startswith("connect") and UNDEFINED.search(stripped):
            fail(f"line {number}: undefined value in {stripped}")
    if sum(1 for line in lines if line.startswith("module ")) != 1:
        fail("the miter must be a single module")

    # REGISTERS
    out = []
    wires = []
    cells = []
    inputs = set()
    port = max([int(found.group(1)) for found in (re.search(r" (?:input|output|inout) (\d+) ", line) for line in lines)
                if found] + [0])
    count = 0
    in_ff = False
    width = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("attribute \\init "):
            continue
        if stripped.startswith("cell "):
            in_ff = stripped.split()[1] == "$ff"
            width = None
        if in_ff and stripped.startswith("parameter \\WIDTH "):
            width = int(stripped.split()[2])
        if in_ff and stripped.startswith("connect \\Q "):
            signal = stripped[len("connect \\Q "):]
            if width is None:
                fail(f"register {signal} has no width")
            key = re.sub(r"\b(gold|gate)\.", "", signal)
            key = "\\start." + re.sub(r"\s+", "_", key).replace("\\", "") + f"#{width}"
            if key not in inputs:
                port += 1
                inputs.add(key)
                wires.append(f"  wire width {width} input {port} {key}")
            raw = f"\\start_raw${count}"
            wires.append(f"  wire width {width} {raw}")
            cells += [f"  cell $mux \\start_mux${count}", f"    parameter \\WIDTH {width}", f"    connect \\A {raw}",
                      f"    connect \\B {key}", "    connect \\S \\start_phase", f"    connect \\Y {signal}", "  end"]
            count += 1
            line = line.replace(stripped, f"connect \\Q {raw}")
        if stripped == "end":
            in_ff = False
        out.append(line)
    if count == 0:
        fail("the miter has no registers")

    # FIRST CYCLE
    wires += ["  attribute \\init 1'0", "  wire \\started", "  wire \\start_phase"]
    cells += ["  cell $ff \\started_ff", "    parameter \\WIDTH 1", "    connect \\D 1'1", "    connect \\Q \\started",
              "  end", "  cell $not \\start_not", "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
              "    parameter \\Y_WIDTH 1", "    connect \\A \\started", "    connect \\Y \\start_phase", "  end"]

    # RESET IN THE FIRST CYCLE
    for reset in resets:
        port_name = f"\\in_{reset}"
        forced = f"\\forced_{reset}"
        declared = [line for line in out if re.fullmatch(r"\s*wire (width 1 )?input \d+ " + re.escape(port_name), line)]
        if len(declared) != 1:
            fail(f"no one-bit input {reset} in the miter")
        use = re.compile(re.escape(port_name) + r"(?![\w$.\[])")
        out = [use.sub(lambda found: forced, line) if line.strip().startswith("connect") else line for line in out]
        wires.append(f"  wire {forced}")
        cells += [f"  cell $or \\force_{reset}", "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {port_name}", "    connect \\B \\start_phase", f"    connect \\Y {forced}", "  end"]

    end = max(index for index, line in enumerate(out) if line == "end")
    out[end:end] = cells
    header = next(index for index, line in enumerate(out) if line.startswith("module "))
    out[header + 1:header + 1] = wires
    open(target, "w").write("\n".join(out))
    print(f"rtlil: {count} registers, {len(inputs)} start inputs, reset in the first cycle: {' '.join(resets) or 'none'}")


def cells_of(lines, types):
    found = {}
    for index, line in enumerate(lines):
        parts = line.split()
        if len(parts) == 3 and parts[0] == "cell" and parts[1] in types:
            end = next(number for number in range(index, len(lines)) if lines[number].strip() == "end")
            body = [entry.strip() for entry in lines[index + 1:end]]
            parameters = sorted(entry for entry in body if entry.startswith("parameter "))
            ports = {entry.split()[1]: entry.split(" ", 2)[2] for entry in body if entry.startswith("connect ")}
            found[parts[2]] = (index, end, parts[1], parameters, ports)
    return found


def pair(source, target, types):
    # Each listed cell of the gold half gives a free value in every cycle, and its partner in the gate
    # half gives the same value while its inputs equal those of the gold cell, else a free value of its
    # own. The arithmetic then drops out, and any function the cells could compute is covered.
    lines = open(source).read().split("\n")
    cells = cells_of(lines, set(types))
    removed = set()
    wires = []
    added = []
    port = max([int(found.group(1)) for found in (re.search(r" (?:input|output|inout) (\d+) ", line) for line in lines)
                if found] + [0])
    count = 0
    for name, (start, end, kind, parameters, ports) in sorted(cells.items()):
        if "gold." not in name:
            continue
        partner = name.replace("gold.", "gate.", 1)
        if partner not in cells or cells[partner][2:4] != (kind, parameters):
            continue
        other = cells[partner]
        widths = {entry.split()[1]: int(entry.split()[2]) for entry in parameters if entry.split()[2].isdigit()}
        output_width = widths["\\Y_WIDTH"]
        inputs = [port_name for port_name in ports if port_name != "\\Y"]
        equal = []
        for port_name in inputs:
            width = widths[f"{port_name}_WIDTH"]
            wire = f"\\pair_equal${count}${port_name[1:]}"
            wires.append(f"  wire {wire}")
            added += [f"  cell $eq \\pair_compare${count}${port_name[1:]}", "    parameter \\A_SIGNED 0",
                      "    parameter \\B_SIGNED 0", f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}",
                      "    parameter \\Y_WIDTH 1", f"    connect \\A {ports[port_name]}",
                      f"    connect \\B {other[4][port_name]}", f"    connect \\Y {wire}", "  end"]
            equal.append(wire)
        same = equal[0]
        if len(equal) > 1:
            same = f"\\pair_same${count}"
            wires.append(f"  wire {same}")
            added += [f"  cell $reduce_and \\pair_all${count}", "    parameter \\A_SIGNED 0",
                      f"    parameter \\A_WIDTH {len(equal)}", "    parameter \\Y_WIDTH 1",
                      f"    connect \\A {{ {' '.join(equal)} }}", f"    connect \\Y {same}", "  end"]
        shared = f"\\pair.{count}.shared"
        own = f"\\pair.{count}.own"
        for wire in (shared, own):
            port += 1
            wires.append(f"  wire width {output_width} input {port} {wire}")
        gold_output = ports["\\Y"]
        gate_output = other[4]["\\Y"]
        added += [f"  connect {gold_output} {shared}",
                  f"  cell $mux \\pair_select${count}", f"    parameter \\WIDTH {output_width}", f"    connect \\A {own}",
                  f"    connect \\B {shared}", f"    connect \\S {same}", f"    connect \\Y {gate_output}", "  end"]
        for first, last in ((start, end), (other[0], other[1])):
            while lines[first - 1].strip().startswith("attribute "):
                first -= 1
            removed.update(range(first, last + 1))
        count += 1
    out = [line for number, line in enumerate(lines) if number not in removed]
    end = max(index for index, line in enumerate(out) if line == "end")
    out[end:end] = added
    header = next(index for index, line in enumerate(out) if line.startswith("module "))
    out[header + 1:header + 1] = wires
    open(target, "w").write("\n".join(out))
    print(f"rtlil: {count} pairs of {' '.join(types)} cells replaced by free values")


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "canon":
        canon(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 5 and sys.argv[1] == "pair":
        pair(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) >= 4 and sys.argv[1] == "start":
        start(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        fail("usage: rtlil.py canon IN OUT | rtlil.py pair IN OUT TYPE... | rtlil.py start IN OUT [RESET...]")
