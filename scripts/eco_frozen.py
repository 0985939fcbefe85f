#!/usr/bin/env python3
"""Writes the removed cells of an ECO plan into the except list of a sign-off configuration."""
import argparse
import json
import re
from pathlib import Path

HEADER = "# Written by scripts/eco_frozen.py from the ECO plan: the cells that the ECO removed."


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan", help="ECO plan (JSON) with the removed cells")
    parser.add_argument("--config", required=True, help="configuration whose [frozen] except list is rewritten")
    args = parser.parse_args()

    removed = json.loads(Path(args.plan).read_text())["removed"]
    if not removed:
        raise SystemExit("the plan removes no cell")
    lines = [HEADER, "except = ["]
    for start in range(0, len(removed), 6):
        lines.append("  " + " ".join(f'"{name}",' for name in removed[start:start + 6]))
    lines.append("]")
    block = "\n".join(lines)

    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(HEADER) + r"\nexcept = \[\n.*?\n\]", re.S)
    if pattern.search(text):
        text = pattern.sub(lambda _: block, text)
    else:
        marker = re.search(r"^\[frozen\]\n(?:[^\[\n].*\n)*", text, re.M)
        if not marker:
            raise SystemExit(f"{args.config} has no [frozen] table")
        text = text[:marker.end()] + block + "\n" + text[marker.end():]
    Path(args.config).write_text(text)
    print(f"{len(removed)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()
