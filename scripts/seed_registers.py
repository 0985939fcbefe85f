#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402
from liberty_cells import read_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a module that gives listed netlist registers random values.")
    parser.add_argument("netlist")
    parser.add_argument("registers", help="file of RTL register names, one a line")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the netlist instance")
    parser.add_argument("--when", required=True, help="expression that the module waits for")
    parser.add_argument("--at", required=True, help="event after it, away from the clock edges")
    parser.add_argument("--module", default="seed_registers")
    options = parser.parse_args()

    states = {name: cell["ff"]["state"] for name, cell in read_cells(options.liberty).items() if cell["ff"]}
    instances = nl.read_netlist(options.netlist).instances
    lines = [f"module {options.module};", "  initial begin", f"    wait ({options.when});", f"    {options.at};"]
    seeded = 0
    for register in Path(options.registers).read_text().splitlines():
        register = register.split("#")[0].strip()
        if not register:
            continue
        pattern = re.compile(re.escape(register) + r"(\[\d+\])*\$")
        matches = [name for name in instances if pattern.match(name) and instances[name][0] in states]
        if not matches:
            print(f"no register {register} in {options.netlist}", file=sys.stderr)
            return 1
        for name in matches:
            lines.append(f"    {options.scope}.\\{name} .{states[instances[name][0]]} = 1'($urandom);")
            seeded += 1
    lines.append(f'    $display("xsim: {seeded} registers that no reset reaches seeded at %0.1f ns", $realtime);')
    lines += ["  end", "endmodule", ""]
    Path(options.output).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
