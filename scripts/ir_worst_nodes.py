#!/usr/bin/env python3
# ==============================================================================
# ir_worst_nodes.py : worst static IR-drop nodes of a sign-off run
# ==============================================================================

import argparse
import csv
import sys


def worst_nodes(path, net, count):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Layer", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"{path}: columns {sorted(needed)} not found")
        rows = []
        for line, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
                x_um = float(row["X location"])
                y_um = float(row["Y location"])
            except (TypeError, ValueError):
                sys.exit(f"{path}:{line}: unparsed row {row}")
            rows.append((volts, row["Instance"].replace("\\", ""), x_um, y_um))
    if not rows:
        sys.exit(f"{path}: no nodes")

    # VDD drops below the supply, VSS rises above ground.
    rows.sort(reverse=(net == "VSS"))
    return rows[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="the run's ir folder")
    parser.add_argument("--supply", type=float, default=1.8)
    parser.add_argument("--die-width", type=float, required=True, help="um, for the distance to the fed edges")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    print(f"{'net':4} {'drop_mv':>8} {'drop_pct':>8} {'x_um':>8} {'y_um':>8} {'edge_um':>8}  instance")
    for net in ("VDD", "VSS"):
        for volts, name, x_um, y_um in worst_nodes(f"{args.ir_dir}/{net}.voltage.csv", net, args.count):
            drop = args.supply - volts if net == "VDD" else volts
            edge = min(x_um, args.die_width - x_um)
            print(f"{net:4} {drop * 1000:8.2f} {drop / args.supply * 100:8.3f} {x_um:8.1f} {y_um:8.1f} {edge:8.1f}  {name}")


if __name__ == "__main__":
    main()
