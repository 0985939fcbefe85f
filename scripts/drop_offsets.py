#!/usr/bin/env python3
"""Prints the static drop of each supply net for each offset of the chip's M8 rows, and the worst."""

import argparse
import json
import pathlib
import re
import sys

NETS = ("VDD", "VSS")


def drops(report):
    with open(report) as file:
        checks = json.load(file)["checks"]
    if "ir" not in checks:
        raise SystemExit(f"{report}: the drop check did not run")
    figures = {}
    for item in checks["ir"].get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"([0-9.]+) % .* at (\S+) \(([0-9.]+), ([0-9.]+)\)", item.get("text", ""))
        if not match or not value:
            raise SystemExit(f"{report}: unread drop item {item}")
        figures[match[1]] = (float(value[1]), item["status"], f"{value[2]} ({value[3]}, {value[4]})")
    if set(figures) != set(NETS):
        raise SystemExit(f"{report}: no drop figure for {sorted(set(NETS) - set(figures))}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, named rowsN for VDD rows N um above the south edge")
    arguments = parser.parse_args()
    worst = {}
    failed = False
    print(f"{'VDD rows':>9} {'VSS rows':>9}  {'VDD drop':>9} {'VSS drop':>9}")
    for run in arguments.runs:
        offset = float(re.search(r"rows([0-9.]+)$", run.rstrip("/"))[1])
        figures = drops(pathlib.Path(run) / "report.json")
        print(f"{offset:9.1f} {(offset + 20) % 40:9.1f}  "
              + " ".join(f"{figures[net][0]:8.3f}%" for net in NETS))
        for net in NETS:
            value, status, place = figures[net]
            failed |= status != "pass"
            if net not in worst or value > worst[net][0]:
                rows = offset if net == "VDD" else (offset + 20) % 40
                worst[net] = (value, rows, place)
    for net, (value, rows, place) in worst.items():
        print(f"worst {net}: {value:.3f}% with its rows at {rows:.1f} um, at {place}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
