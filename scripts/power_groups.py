#!/usr/bin/env python3
# ==============================================================================
# power_groups.py : workload power by group from sign-off reports
# ==============================================================================

import argparse
import json
import os
import sys
import tomllib

# Figures are in mW. The report's groups add up to its total, and its
# internal, switching and leakage figures add up to the total less the fixed
# power that the configuration adds to each macro.
TOLERANCE_MW = 0.001


class PowerError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def macro_adder_mw(config):
    """Fixed power per macro cell, from the configuration and its includes."""
    adders = {}
    pending = [config]
    while pending:
        name = pending.pop()
        with open(name, "rb") as source:
            data = tomllib.load(source)
        adders.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return adders


def read_run(folder, config, window_ns):
    report_file = os.path.join(folder, "report.json")
    with open(report_file) as source:
        report = json.load(source)
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        raise PowerError(f"{report_file}: the power check did not pass")
    figures = {name: figure["value"] for name, figure in check["figures"].items()}

    # workload length against the window
    if window_ns:
        length = window_ns[1] - window_ns[0]
        if abs(figures["workload_ns"] - length) > 0.001:
            raise PowerError(f"{report_file}: workload_ns is {figures['workload_ns']}, "
                             f"not the window's {length:.3f}")

    # fixed macro power, from the macros that the run lists
    adders = macro_adder_mw(config)
    fixed = 0.0
    with open(os.path.join(folder, "power", "instances.tsv")) as table:
        header = table.readline().split("\t")
        cell_column = header.index("cell")
        for line in table:
            fixed += adders.get(line.split("\t")[cell_column], 0.0)

    groups = {
        "SRAM": figures["macro_power_mw"],
        "Clock": figures["clock_power_mw"],
        "Logic": figures["sequential_power_mw"] + figures["combinational_power_mw"],
        "Pads": figures["pad_power_mw"],
        "Total": figures["power_mw"],
        "SRAM fixed": fixed,
        "Sequential": figures["sequential_power_mw"],
        "Combinational": figures["combinational_power_mw"],
    }
    group_sum = groups["SRAM"] + groups["Clock"] + groups["Logic"] + groups["Pads"]
    if abs(group_sum - figures["power_mw"]) > TOLERANCE_MW:
        raise PowerError(f"{report_file}: groups add up to {group_sum:.4f}, "
                         f"not power_mw {figures['power_mw']:.4f}")
    kind_sum = (figures["internal_power_mw"] + figures["switching_power_mw"]
                + figures["leakage_power_mw"] + fixed)
    if abs(kind_sum - figures["power_mw"]) > TOLERANCE_MW:
        raise PowerError(f"{report_file}: internal, switching, leakage and {fixed:.3f} fixed add up "
                         f"to {kind_sum:.4f}, not power_mw {figures['power_mw']:.4f}")
    return groups


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

ROWS = ["SRAM", "SRAM fixed", "Clock", "Logic", "Sequential", "Combinational", "Pads", "Total"]
LABELS = {"SRAM fixed": "  of it fixed", "Sequential": "  sequential", "Combinational": "  combinational"}


def table(columns):
    width = max(len(title) for title, _ in columns) + 2
    lines = [f"{'Group, mW':<16}" + "".join(f"{title:>{width}}" for title, _ in columns)]
    for row in ROWS:
        label = LABELS.get(row, row)
        lines.append(f"{label:<16}" + "".join(f"{values[row]:>{width}.3f}" for _, values in columns))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tabulates workload power by group.")
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("TITLE", "FOLDER", "CONFIG"),
                        help="a sign-off output folder and the configuration that made it")
    parser.add_argument("--window-ns", nargs=2, type=float, metavar=("FROM", "TO"),
                        help="the window of every run whose title ends in 'sustained'")
    parser.add_argument("--saving", nargs=3, action="append", default=[],
                        metavar=("TITLE", "BEFORE", "AFTER"),
                        help="a column of BEFORE less AFTER, by their titles")
    parser.add_argument("--out", help="table file")
    args = parser.parse_args()

    columns = []
    sources = []
    try:
        for title, folder, config in args.run:
            window = args.window_ns if title.endswith("sustained") else None
            columns.append((title, read_run(folder, config, window)))
            sources.append(f"{title}: {folder}/report.json ({config})")
        by_title = dict(columns)
        for title, before, after in args.saving:
            if before not in by_title or after not in by_title:
                raise PowerError(f"saving {title} names a run that is not given")
            columns.append((title, {row: by_title[before][row] - by_title[after][row] for row in ROWS}))
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"power_groups: FAIL, {error}", file=sys.stderr)
        return 1

    lines = table(columns) + ["", "SRAM is macro_power_mw, with the fixed power per macro of the limits; "
                              "Logic is sequential_ and combinational_power_mw."] + sources
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
