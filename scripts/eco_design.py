#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the released design")
    parser.add_argument("copy", help="folder that will hold the patched rtl/ and tb/")
    parser.add_argument("--staged", help="folder that holds them now, if not yet moved")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in ns")
    parser.add_argument("--sdc", action="append", help="the flow's constraints, in place of the released ones")
    parser.add_argument("--macros", nargs="+", help="the macro cells of the copy, in place of the released ones")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # RTL AND BENCH FILES
    # Only files under rtl/ and tb/ are copied, so tests/ data keeps its path.
    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            staged = os.path.join(args.staged or args.copy, path)
            if not os.path.isfile(staged):
                raise SystemExit(f"missing in the copy: {staged}")
            return os.path.join(args.copy, path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    # CLOCKS AND CONSTRAINTS
    for setting in args.period:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            raise SystemExit(f"no clock to set with {setting}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    if args.macros:
        design["macros"] = args.macros
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
