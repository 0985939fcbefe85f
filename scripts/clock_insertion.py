#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"(\S+) (\S+) registers (\d+) mean (-?\d+(?:\.\d+)?) ps(?: \(spare flip-flops without an edge \d+\))?")


def read_insertion(path, corner):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = LINE.fullmatch(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: no insertion figure in '{line.strip()}'")
        clock, found, registers, mean = match.groups()
        if found != corner:
            raise ValueError(f"{path}:{number}: corner {found} where {corner} was expected")
        if clock in figures:
            raise ValueError(f"{path}:{number}: {clock} given twice")
        figures[clock] = (int(registers), float(mean))
    if not figures:
        raise ValueError(f"{path}: no insertion figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compares the mean clock insertion of two layouts.")
    parser.add_argument("reference", help="folder of the reference layout's clock_insertion_CORNER.txt")
    parser.add_argument("grade", help="folder of the compared layout's clock_insertion_CORNER.txt")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    parser.add_argument("--bound-ps", type=float, default=10.0)
    parser.add_argument("--names", nargs=2, default=["reference", "grade"], help="the two layouts' names in the report")
    options = parser.parse_args()

    failed = False
    for corner in options.corners:
        try:
            reference, grade = (read_insertion(Path(folder) / f"clock_insertion_{corner}.txt", corner)
                                for folder in (options.reference, options.grade))
        except (OSError, ValueError) as error:
            print(f"FAIL insertion {corner}: {error}")
            failed = True
            continue
        for clock in options.clocks + sorted((set(reference) | set(grade)) - set(options.clocks)):
            missing = [name for name, figures in zip(options.names, (reference, grade)) if clock not in figures]
            if missing:
                print(f"FAIL insertion {clock} {corner}: no figure for the {' or the '.join(missing)}")
                failed = True
                continue
            difference = grade[clock][1] - reference[clock][1]
            passed = abs(difference) <= options.bound_ps
            failed |= not passed
            print(f"{'PASS' if passed else 'FAIL'} insertion {clock} {corner}: {options.names[1]} {grade[clock][1]:.1f} ps "
                  f"over {grade[clock][0]} registers, {options.names[0]} {reference[clock][1]:.1f} ps over "
                  f"{reference[clock][0]}, "
                  f"{difference:+.1f} ps, at most {options.bound_ps:g} ps either way")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
