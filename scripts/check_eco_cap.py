#!/usr/bin/env python3
# =============================================================================
# check_eco_cap.py : instances changed by a stepping's ECO against its cap
# =============================================================================

"""Counts the instances that a stepping's ECO rounds changed or added, from
the last round's touched list, and compares the count with a share of the
base instance count (one name per line in the base cell list). With two
netlists, the instances of both whose pins moved to other nets count too.
Exits 1 when the count is over the cap, and on a missing or empty file."""

import argparse
import math
import re
import sys


def names(path, what):
    try:
        with open(path) as handle:
            lines = [line.split()[0] for line in handle if line.strip()]
    except OSError as error:
        raise SystemExit(f"cannot read the {what} {path}: {error.strerror}")
    return lines


def connections(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"cannot read the netlist {path}: {error.strerror}")
    cells = {}
    for match in re.finditer(r"\n\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S):
        pins = re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))
        cells[match.group(2).strip().lstrip("\\")] = {pin: net.strip() for pin, net in pins}
    if not cells:
        raise SystemExit(f"{path}: no cell instances read")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--touched", required=True, help="touched list of the last round")
    parser.add_argument("--base", required=True, help="cell list of the base database")
    parser.add_argument("--percent", type=float, required=True)
    parser.add_argument("--netlists", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="netlists of the start and of the last round")
    parser.add_argument("--rewired", help="file to list the rewired instances in")
    args = parser.parse_args()

    base = names(args.base, "base cell list")
    if not base:
        raise SystemExit(f"{args.base} lists no cells")
    touched = set(names(args.touched, "touched list"))
    if args.netlists:
        before = connections(args.netlists[0])
        after = connections(args.netlists[1])
        rewired = sorted(cell for cell in before.keys() & after.keys() if before[cell] != after[cell])
        print(f"rewired {len(rewired)}: {' '.join(rewired)}")
        if args.rewired:
            with open(args.rewired, "w") as handle:
                handle.write("".join(f"{cell}\n" for cell in rewired))
        touched |= set(rewired)
    cap = math.floor(args.percent / 100 * len(base))
    print(f"touched {len(touched)} of a cap of {cap} ({args.percent:g} % of {len(base)} base instances)")
    if len(touched) > cap:
        print(f"over the cap by {len(touched) - cap}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
