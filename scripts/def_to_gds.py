import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the platform's layer map, "
                                     "keeping each cell and macro as an instance of its own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt, for its layer map and units")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt names its LEFs relative to the DEF's folder, which loses the vias of a DEF read from
    # elsewhere, so the LEFs are given here with full paths.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    # Regions and placement blockages are no mask layers, and would land on a layer number of their own.
    options.lefdef_config.produce_regions = False
    options.lefdef_config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {args.def_file} has no cell {args.top}")

    # CELLS
    # The DEF reader draws each cell from its LEF. Those drawings are cleared and filled from the
    # cells' own GDS, whose cells of the same name merge into them. Vias stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    used = set(top.called_cells())
    for index in used:
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"note: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"error: {cell.name} has no layout in the given GDS files")
            errors += 1

    # Only the top and what it instantiates are written, so the libraries' other cells stay out.
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)
    out.write(args.out)
    print(f"wrote {args.out}: {len(used)} cells under {args.top}, {errors} without layout")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
