#!/usr/bin/env python3
# ==============================================================================
# make_mask_cases.py : layout windows for the mask comparison cases
# ==============================================================================

import argparse
import os

import klayout.db as db

# Each case adds one small rectangle to the window, just below its lower
# edge, where the clip left no shape that could hide it. mcon and li1 share
# layer 67, so a case on each shows that datatypes are told apart.
CASES = {
    "before": [],
    "equal":  [],
    "metal":  [(67, 44), (69, 20)],
    "base":   [(66, 20), (67, 20), (71, 20)],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--window", type=float, nargs=4, default=[1000.0, 600.0, 1150.0, 750.0],
                        metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name, layers in CASES.items():
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.top_cells()[0]
        window = db.DBox(*args.window).to_itype(layout.dbu)
        clipped = layout.cell(layout.clip(top.cell_index(), window))
        clipped.name = "rrp_window"

        for number, (layer, datatype) in enumerate(layers):
            x = args.window[0] + 2.0 + 3.0 * number
            y = args.window[1] - 2.0
            marker = db.DBox(x, y, x + 0.5, y + 0.5).to_itype(layout.dbu)
            clipped.shapes(layout.layer(layer, datatype)).insert(marker)

        options = db.SaveLayoutOptions()
        options.select_cell(clipped.cell_index())
        path = os.path.join(args.out, f"{name}.gds")
        layout.write(path, options)
        print(f"{path}: window {args.window} with markers on {layers or 'no layer'}")


if __name__ == "__main__":
    main()
