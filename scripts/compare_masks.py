#!/usr/bin/env python3
# ==============================================================================
# compare_masks.py : GDS layers that differ between two layouts
# ==============================================================================

import argparse
import os
import re
import sys
import time

import klayout.db as db

# A metal-only change may redraw these masks and no other. Layer 67 carries
# both li1 (datatype 20) and mcon (44), so every layer is told apart by its
# number and datatype.
METAL_MASKS = {
    "mcon.drawing", "met1.drawing", "via.drawing", "met2.drawing",
    "via2.drawing", "met3.drawing", "via3.drawing",
}

LAYER_NAME = re.compile(r"<name>\s*(\S+)\s*-\s*(\d+)/(\d+)\s*</name>")


def layer_names(path):
    names = {}
    with open(path) as handle:
        for match in LAYER_NAME.finditer(handle.read()):
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not names:
        raise SystemExit(f"compare_masks: no layer names read from {path}")
    return names


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"compare_masks: cannot read {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"compare_masks: {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.layers)
    started = time.time()
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise SystemExit(f"compare_masks: database units differ ({before.dbu} and {after.dbu})")
    print(f"compare_masks: {args.before} ({before_top.name}) against {args.after} ({after_top.name})")

    # Layers of either file
    pairs = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    pairs = sorted(pairs)

    # Per-layer XOR on tiles of the flattened tops
    processor = db.TilingProcessor()
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    processor.dbu = before.dbu
    results = {}
    for number, (layer, datatype) in enumerate(pairs):
        for side, layout, top in (("a", before, before_top), ("b", after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                index = layout.layer(layer, datatype)
            processor.input(f"{side}{number}", layout, top.cell_index(), index)
        results[(layer, datatype)] = db.Region()
        processor.output(f"x{number}", results[(layer, datatype)])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("layer XOR")

    # Verdict
    differing = []
    faults = []
    for layer, datatype in pairs:
        region = results[(layer, datatype)]
        region.merge()
        if region.is_empty():
            continue
        name = names.get((layer, datatype), "unnamed")
        area = region.area() * before.dbu * before.dbu
        allowed = name in METAL_MASKS
        differing.append(name)
        if not allowed:
            faults.append(name)
        box = region.bbox().to_dtype(before.dbu)
        verdict = "DIFFERS" if allowed else "FAULT  "
        print(f"{verdict} {name:<20} {layer:>3}/{datatype:<3} "
              f"{region.count():>8} polygons {area:>14.3f} um2 within ({box.left:.2f} {box.bottom:.2f})"
              f" to ({box.right:.2f} {box.top:.2f})")

    seconds = time.time() - started
    print(f"compare_masks: {len(pairs)} layers compared in {seconds:.0f} s, {len(differing)} differ"
          f" ({', '.join(differing) if differing else 'none'})")
    if faults:
        print(f"compare_masks: FAIL, {len(faults)} layers outside the metal masks differ: {', '.join(faults)}")
        return 1
    print("compare_masks: PASS, no layer at or below li1 and none of met4, via4 and met5 differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
