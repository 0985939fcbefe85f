#!/usr/bin/env python3
"""Puts the wiring of the nets routed in the scratch session into the patched layout."""
import argparse
import json
import sys
from pathlib import Path


def net_entries(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no NETS section")
    entries, current = {}, None
    for line in text[start:end].splitlines()[2:]:
        if line.lstrip().startswith("- "):
            if current is not None:
                raise SystemExit(f"{path}: net {current[0]} has no end")
            current = (line.split()[1], [line])
        elif current is None:
            raise SystemExit(f"{path}: can't read {line!r}")
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries[current[0]] = "\n".join(current[1])
            current = None
    if current is not None:
        raise SystemExit(f"{path}: net {current[0]} has no end")
    return entries, start, end


def pins_of(entry):
    head = entry.split("+", 1)[0]
    return sorted(head.replace("\n", " ").split("(")[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="layout with the changed nets unrouted")
    parser.add_argument("scratch", help="scratch session's layout, with those nets routed")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = json.loads(Path(args.plan).read_text())["nets"]
    patched_text = Path(args.patched).read_text()
    scratch_text = Path(args.scratch).read_text()
    patched, start, end = net_entries(patched_text, args.patched)
    scratch, _, _ = net_entries(scratch_text, args.scratch)

    # ROUTED NETS
    # A net keeps its pins; only its wiring comes from the scratch session. The scratch session holds
    # every other net as special, so only the plan's nets may have regular wiring there.
    others = sorted(net for net, entry in scratch.items() if net not in nets and "+ ROUTED" in entry)
    if others:
        raise SystemExit(f"the scratch session routed nets outside the plan: {others[:5]}")
    for net in nets:
        if net not in patched or net not in scratch:
            raise SystemExit(f"net {net} is missing from {'the patched layout' if net not in patched else 'the scratch session'}")
        if pins_of(patched[net]) != pins_of(scratch[net]):
            raise SystemExit(f"net {net} has other pins in the scratch session")
        if "+ ROUTED" in patched[net]:
            raise SystemExit(f"net {net} still has its old wiring in the patched layout")
        if "+ ROUTED" not in scratch[net] and len(pins_of(scratch[net])) > 1:
            raise SystemExit(f"net {net} was not routed")
        patched[net] = scratch[net]

    lines = patched_text[start:end].splitlines()[:2]
    body = "\n".join(lines + list(patched.values()))
    Path(args.out).write_text(patched_text[:start] + body + patched_text[end:])
    print(f"splice: {len(nets)} nets take the scratch session's wiring, {len(patched) - len(nets)} keep theirs")


if __name__ == "__main__":
    sys.exit(main())
