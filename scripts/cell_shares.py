#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

GATED_MIN = 0.90
SLVT_MAX = 0.25


def clock_root(flop_pins, netlist, drivers, directions):
    net = flop_pins.get("CLK")
    for _ in range(200):
        if net is None:
            return "unconnected"
        driver = drivers.get(net)
        if driver is None:
            ports = netlist.port_nets.get(net)
            return f"port {ports[0]}" if ports else f"undriven net {net}"
        name, pin = driver
        master, pins = netlist.instances[name]
        if nl.CLOCK_GATE.match(master):
            return "gate"
        if not nl.REPEATER.match(master):
            return f"{master} {name}/{pin}"
        inputs = [pin for pin in pins if directions.get(master, {}).get(pin) == "input"]
        net = pins.get(inputs[0]) if len(inputs) == 1 else None
    return "loop"


def main():
    build = os.environ.get("BUILD", "build/ppe")
    parser = argparse.ArgumentParser(description="Share of flip-flops behind clock gates and share of SLVT cells.")
    parser.add_argument("netlist", nargs="?", default=f"{build}/4_place.def", help="DEF or Verilog netlist")
    parser.add_argument("--lef", nargs="*", help="LEF files for pin directions (the kit's by default)")
    parser.add_argument("--gated-min", type=float, default=GATED_MIN)
    parser.add_argument("--slvt-max", type=float, default=SLVT_MAX)
    parser.add_argument("--passthru", default="u_passthru.", help="name prefix of the pass-through")
    options = parser.parse_args()

    if not Path(options.netlist).exists():
        print(f"FAIL shares: {options.netlist} not found")
        return 1
    netlist = nl.read_netlist(options.netlist)
    directions = nl.read_pin_directions(options.lef)
    drivers, _ = nl.drivers_and_loads(netlist, directions)
    unknown = sorted({master for master, _ in netlist.instances.values() if master not in directions})
    if unknown:
        print(f"FAIL shares: no LEF view of {', '.join(unknown[:5])}")
        return 1

    # CLOCK GATING
    flops = {name: pins for name, (master, pins) in netlist.instances.items() if nl.FLOP.match(master)}
    if not flops:
        print(f"FAIL shares: no flip-flops in {options.netlist}")
        return 1
    roots = {name: clock_root(pins, netlist, drivers, directions) for name, pins in flops.items()}
    gated = sum(root == "gate" for root in roots.values())
    passthru = [name for name in flops if name.startswith(options.passthru)]
    passthru_gated = sum(roots[name] == "gate" for name in passthru)
    share = gated / len(flops)
    verdict = "PASS" if share >= options.gated_min else "FAIL"
    print(f"{verdict} gating: {gated} of {len(flops)} flops behind clock gates ({100 * share:.1f}%), "
          f"at least {100 * options.gated_min:.0f}% required")
    print(f"  pass-through: {passthru_gated} of {len(passthru)} gated; "
          f"engine: {gated - passthru_gated} of {len(flops) - len(passthru)} gated")
    ungated = Counter(root for root in roots.values() if root != "gate")
    for root, count in ungated.most_common(6):
        print(f"  ungated, clocked from {root}: {count}")
    failed = verdict == "FAIL"

    # THRESHOLD VOLTAGE
    standard = [master for master, _ in netlist.instances.values()
                if "_ASAP7_75t_" in master and not nl.PHYSICAL.match(master)]
    slvt = sum(master.endswith("_SL") for master in standard)
    share = slvt / len(standard) if standard else 1.0
    verdict = "PASS" if share <= options.slvt_max else "FAIL"
    print(f"{verdict} slvt: {slvt} of {len(standard)} standard cells are SLVT ({100 * share:.1f}%), "
          f"at most {100 * options.slvt_max:.0f}% allowed")
    failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
