#!/usr/bin/env python3
"""Counts failing endpoints and their total negative slack by group of logic."""
import argparse
import re
import sys

# The first pattern that matches an endpoint names its group.
GROUPS = [
    ("clock-gate enables", r"/ENA$"),
    ("ports", r"^[^/]+$"),
    ("crossings", r"^u_cdc\.|^u_ring_node\.|_sync\."),
    ("butterfly multipliers", r"u_butterfly\.(re|im)_(re|im)_(low|high)_q|u_butterfly\.product_"),
    ("butterfly sums", r"u_butterfly\."),
    ("rotator", r"^u_rotator\.|^u_phase_gen\.|^u_sine_table\."),
    ("correlator multipliers", r"^u_corr\d\.(real|imag|scaled|square)_"),
    ("running sums", r"^u_corr\d\.(running|power|term)|^u_accumulator\."),
    ("macro interfaces", r"^u_\w+_mem\.|^u_\w+_mem/|fake"),
]
LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$|^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$")


def read(path):
    endpoints = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            if "VIOLATED" not in line:
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"FAIL: unparsed line in {path}: {line}")
            name = match[1] or match[5]
            slack = float(match[4] or match[8])
            endpoints[name] = min(slack, endpoints.get(name, slack))
    return endpoints


def group_of(name):
    for group, pattern in GROUPS:
        if re.search(pattern, name):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format end with the failing endpoints")
    arguments = parser.parse_args()
    endpoints = read(arguments.report)
    table = {group: [0, 0.0, 0.0] for group, _ in GROUPS + [("other", "")]}
    for name, slack in endpoints.items():
        entry = table[group_of(name)]
        entry[0] += 1
        entry[1] += slack
        entry[2] = min(entry[2], slack)
    print(f"{'group':<24} {'endpoints':>9} {'TNS ps':>9} {'WNS ps':>8}")
    for group, (count, total, worst) in table.items():
        print(f"{group:<24} {count:>9} {total:>9.1f} {worst:>8.1f}")
    total = sum(endpoints.values())
    worst = min(endpoints.values(), default=0.0)
    print(f"{'all':<24} {len(endpoints):>9} {total:>9.1f} {worst:>8.1f}")


if __name__ == "__main__":
    main()
