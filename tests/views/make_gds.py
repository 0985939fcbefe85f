import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
import check_view_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Writes a GDS with the die, pins and labels of a LEF abstract.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--metals", default="M1,M2,M3,M4,M5,M6,M7", help="layers that get a drawn shape")
    parser.add_argument("--label-shift", type=float, default=0.0, help="moves every label right, in um")
    parser.add_argument("--copy-pin", nargs=2, metavar=("FROM", "TO"), help="adds a pin with another's shapes")
    options = parser.parse_args()

    pins = check_view_lef.read_lef(options.lef, "ppe").pins
    if options.copy_pin:
        pins[options.copy_pin[1]] = pins[options.copy_pin[0]]
    numbers = check_view_lef.layer_map(options.tech)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ppe")

    def box(name, x1, y1, x2, y2):
        top.shapes(layout.layer(*numbers[name])).insert(db.DBox(x1, y1, x2, y2))

    box("DIEAREA", 0, 0, 128.142, 192.24)
    for metal in options.metals.split(","):
        box(metal, 20, 20, 30, 30)
    for name, pin in pins.items():
        for layer, shape in pin["shapes"]:
            box(f"{layer}.PIN", *shape)
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        position = db.DVector((x1 + x2) / 2 + options.label_shift, (y1 + y2) / 2)
        top.shapes(layout.layer(*numbers[f"{layer}.LABEL"])).insert(db.DText(name, db.DTrans(position)))
    layout.write(options.out)


if __name__ == "__main__":
    main()
