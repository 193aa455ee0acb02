#!/usr/bin/env python3
# ==============================================================================
# compare_signoff.py : two sign-off reports side by side
# ==============================================================================

import argparse
import json
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")
NUMBER = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ")
OVER = re.compile(r"^(\d+) pins over; worst \S+ (\d+(?:\.\d+)?) ")


def load(path):
    with open(path) as handle:
        return json.load(handle)


def item(report, check, name):
    """Text of one item, which must be there exactly once."""
    if check not in report.get("checks", {}):
        raise SystemExit(f"no {check} check in the report")
    found = [entry for entry in report["checks"][check]["items"] if entry["name"] == name]
    if len(found) != 1:
        raise SystemExit(f"{check}: {len(found)} items named {name}, not one")
    return found[0]["text"]


def leading_number(text, label):
    match = NUMBER.match(text)
    if not match:
        raise SystemExit(f"{label}: unparsed text: {text}")
    return float(match.group(1))


def slew(report, mode, corner):
    text = item(report, "electrical", f"slew/{mode}/{corner}")
    match = OVER.match(text)
    if not match:
        raise SystemExit(f"slew/{mode}/{corner}: unparsed text: {text}")
    return f"{int(match.group(1))} over, {float(match.group(2)):.3f} ns"


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except KeyError:
        return None


def rows(report):
    values = {}
    # The run's own slack figures of each mode and corner, which hold recovery
    # and output setup with setup, and removal and output hold with hold.
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                if name not in report.get("figures", {}):
                    raise SystemExit(f"no figure {name} in the report")
                values[f"{kind}, {mode}, {corner}"] = f"{report['figures'][name]:+.3f} ns"
    for mode in MODES:
        for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
            values[f"slew, {mode}, {corner}"] = slew(report, mode, corner)
    power = figure(report, "power", "power_mw")
    values["power, workload"] = "none" if power is None else f"{power:.1f} mW"
    drops = [leading_number(item(report, "ir", f"drop/{rail}"), rail) for rail in ("VDD", "VSS")]
    values["IR drop, VDD and VSS"] = f"{drops[0]:.3f} %, {drops[1]:.3f} %"
    frozen = report["checks"]["frozen"]
    counts = [figure(report, "frozen", f"cells_{kind}") for kind in ("added", "removed", "resized", "moved")]
    if None in counts:
        values["frozen"] = f"{frozen['status']}, no counts"
    else:
        values["frozen"] = f"{frozen['status']}, " + ", ".join(str(int(count)) for count in counts)
    values["verdict"] = report.get("verdict", "none")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="report.json of the first run")
    parser.add_argument("--after", required=True, help="report.json of the second run")
    parser.add_argument("--labels", nargs=2, default=("Before", "After"))
    args = parser.parse_args()

    before = rows(load(args.before))
    after = rows(load(args.after))
    width = [32, 24, 24]
    rule = "  ".join("=" * size for size in width)
    lines = [rule, "  ".join(text.ljust(size) for text, size in zip(("Figure", *args.labels), width)).rstrip(), rule]
    for name in before:
        if name == "verdict":
            continue
        lines.append("  ".join(text.ljust(size) for text, size in zip((name, before[name], after[name]), width)).rstrip())
    lines.append(rule)
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
