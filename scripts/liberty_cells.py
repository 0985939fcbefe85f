#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
GROUP = re.compile(r'^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TOKEN = re.compile(r"\s*(\w+|[!'*&+|^()])")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = pin = group = None
        depth = 0
        for line in open_text(path):
            if depth == 1 and (match := CELL.match(line)):
                cell = {"name": match.group(1), "pins": {}, "order": [], "ff": None, "latch": None, "icg": None}
                cells[cell["name"]] = cell
            elif cell and depth == 2 and (match := PIN.match(line)):
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(1)] = pin
                cell["order"].append(match.group(1))
            elif cell and depth == 2 and (match := GROUP.match(line)):
                group = {"kind": match.group(1), "state": match.group(2), "inverse": match.group(3)}
                cell[match.group(1)] = group
            elif cell and (match := ATTRIBUTE.match(line)):
                key, value = match.group(1), match.group(2).strip()
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell["icg"] = value
                elif depth == 3 and pin is not None and key in ("direction", "function", "state_function"):
                    pin["function" if key == "state_function" else key] = value
                elif depth == 3 and pin is not None and key.startswith("clock_gate_") and value == "true":
                    pin["role"] = key
                elif depth == 3 and group is not None:
                    group[key] = value
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = group = None
            if depth <= 1:
                cell = None
    return cells


# FUNCTION PARSER
# Liberty operators: ! and ' negate, * & and juxtaposition are AND, + and | are OR, ^ is XOR.
def to_verilog(text):
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            take()
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return result


# A clock through a wire of its own would reach each flip-flop a step apart in a zero-delay
# simulation, so the edge is taken on the pin itself.
def edge(text):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match:
        raise ValueError(f"cannot take an edge of {text!r}")
    return f"{'negedge' if match.group(1) else 'posedge'} {match.group(2)}"


def module(cell):
    pins = [(name, cell["pins"][name]) for name in cell["order"]
            if cell["pins"][name]["direction"] in ("input", "output")]
    ports = ", ".join(name for name, _ in pins)
    lines = [f"module {cell['name']} ({ports});"]
    for name, pin in pins:
        lines.append(f"  {pin['direction']} {name};")

    # STATE
    if cell["icg"]:
        clock = next(name for name, pin in pins if pin.get("role") == "clock_gate_clock_pin")
        enables = [name for name, pin in pins if pin.get("role") in ("clock_gate_enable_pin", "clock_gate_test_pin")]
        state = next(name for name in cell["pins"] if cell["pins"][name]["direction"] == "internal")
        open_level = "~" if "posedge" in cell["icg"] else ""
        lines.append(f"  reg {state};")
        lines.append("  /* verilator lint_off LATCH */")
        lines.append(f"  always @({' or '.join([clock] + enables)})")
        lines.append(f"    if ({open_level}{clock}) {state} = {' | '.join(enables)};")
        lines.append("  /* verilator lint_on LATCH */")
    for kind in ("ff", "latch"):
        group = cell[kind]
        if not group:
            continue
        state, inverse = group["state"], group["inverse"]
        lines.append(f"  reg {state};")
        if any(inverse in TOKEN.findall(pin["function"] or "") for _, pin in pins):
            lines.append(f"  wire {inverse} = ~{state};")
        clear = to_verilog(group["clear"]) if "clear" in group else None
        preset = to_verilog(group["preset"]) if "preset" in group else None
        if kind == "ff":
            events = [edge(group["clocked_on"])]
            if clear:
                events.append(edge(group["clear"]))
            if preset:
                events.append(edge(group["preset"]))
            lines.append(f"  always @({' or '.join(events)})")
            if clear:
                lines.append(f"    if ({clear}) {state} <= 1'b0; else")
            if preset:
                lines.append(f"    if ({preset}) {state} <= 1'b1; else")
            lines.append(f"    {state} <= {to_verilog(group['next_state'])};")
        else:
            names = sorted(set(TOKEN.findall(group["enable"] + " " + group["data_in"])) - set("!'*&+|^()01"))
            lines.append("  /* verilator lint_off LATCH */")
            lines.append(f"  always @({' or '.join(names)})")
            lines.append(f"    if ({to_verilog(group['enable'])}) {state} = {to_verilog(group['data_in'])};")
            lines.append("  /* verilator lint_on LATCH */")

    # OUTPUTS
    for name, pin in pins:
        if pin["direction"] == "output":
            if not pin["function"]:
                raise ValueError(f"{cell['name']}/{name} has no function")
            lines.append(f"  assign {name} = {to_verilog(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of standard cells from their Liberty functions.")
    parser.add_argument("liberty", nargs="+", help="Liberty files, gzipped or not")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--only", help="netlist whose masters alone are written")
    options = parser.parse_args()

    cells = read_cells(options.liberty)
    wanted = None
    if options.only:
        words = set(re.findall(r"^\s*(\w+)\s", Path(options.only).read_text(), re.M))
        wanted = words & set(cells)

    written = 0
    skipped = []
    with open(options.output, "w") as output:
        output.write("`timescale 1ns / 1ps\n")
        for name, cell in sorted(cells.items()):
            if wanted is not None and name not in wanted:
                continue
            outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
            if not outputs or any(pin["function"] is None for pin in outputs):
                skipped.append(name)
                continue
            output.write(module(cell))
            written += 1
    print(f"cell models: {written} written to {options.output}, {len(skipped)} without a function left out")
    missing = [name for name in (wanted or []) if name in skipped]
    if missing:
        print(f"no model for {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
