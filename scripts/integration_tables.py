#!/usr/bin/env python3
"""Write the integration notes' tables of clock insertion, reset bound shares
and hand-off view checks from a build's reports.

usage: integration_tables.py --run N --out doc/integration_tables.rst

It reads, for each stepping, the functional clock reports of the final layout
(reports/clocks_final_CORNER_func.rpt), the reset shares beside the hand-off
views (build/handoff/S/rrp_CORNER_resets.txt) and the view check reports
(build/views/CHECK/check_CORNER.rpt). A missing file, a report section that
is not found or a line that is not understood stops it with a message and
writes nothing.
"""

import argparse
import os
import re
import sys

STEPPINGS = [  # name, layout folder, hand-off folder
    ("A", "build/pnr", "a"),
    ("B", "build/eco", "b"),
    ("D", "build/pnr_d", "d"),
    ("E", "build/pnr_e", "e"),
    ("F", "build/pnr_f", "f"),
    ("G", "build/pnr_g", "g"),
]
VIEW_CHECKS = [  # title, check folder
    ("Stepping A at 13.2 ns", "a"),
    ("Stepping B at 12.7 ns", "b"),
    ("Stepping B at 12.0 ns", "b_12p0"),
    ("Stepping D at 12.7 ns", "d"),
    ("Derivative E at 12.7 ns", "e"),
    ("Stepping F at 12.7 ns", "f"),
    ("Stepping G at 12.7 ns", "g"),
]
CORNERS = ["slow", "typical", "fast"]
SINK_NAMES = {"registers": "registers", "sram_clock_pins": "SRAM clock pins",
              "port_registers": "port registers"}
GROUPS = {"cand": "cand_*", "obj": "obj_*", "req": "req_*", "s_axi": "s_axi_*",
          "rest": "others"}
FIGURES = {"in_setup": "input setup", "in_hold": "input hold",
           "out_setup": "output setup", "out_hold": "output hold",
           "bound_setup": "reset bound"}


def fail(message):
    sys.exit(f"integration_tables.py: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def clock_sinks(folder, corner):
    """Rows of the clk_sinks section: group, count, min, mean, max, skew."""
    lines = read(f"{folder}/reports/clocks_final_{corner}_func.rpt")
    try:
        start = next(i for i, l in enumerate(lines) if l.split()[:1] == ["clk_sinks"]
                     and "count" in l.split())
    except StopIteration:
        fail(f"{folder}/reports/clocks_final_{corner}_func.rpt has no clk_sinks table")
    rows = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 6 or fields[0] not in SINK_NAMES:
            fail(f"{folder} {corner}: clock sink line not understood: {line!r}")
        rows.append(fields)
    if [row[0] for row in rows] != list(SINK_NAMES):
        fail(f"{folder} {corner}: clock sink groups {[row[0] for row in rows]}")
    return rows


def reset_shares(handoff, corner):
    lines = read(f"build/handoff/{handoff}/rrp_{corner}_resets.txt")
    shares = {}
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"[0-9.]+", fields[1]):
            fail(f"handoff {handoff} {corner}: reset line not understood: {line!r}")
        shares[fields[0]] = float(fields[1])
    if sorted(shares) != ["bx_rst_n", "rst_n", "s_axi_aresetn"]:
        fail(f"handoff {handoff} {corner}: reset pins {sorted(shares)}")
    return shares


def view_rows(check, corner):
    """Judged rows of a view check report, keyed by group, figure and clocks."""
    path = f"build/views/{check}/check_{corner}.rpt"
    lines = read(path)
    try:
        start = next(i for i, l in enumerate(lines) if l.startswith("group "))
    except StopIteration:
        fail(f"{path} has no table")
    rows = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        if line.endswith("top only, not judged"):
            continue
        fields = line.split()
        if len(fields) != 11 or fields[0] not in GROUPS or fields[1] not in FIGURES:
            fail(f"{path}: line not understood: {line!r}")
        group, figure, launch, capture = fields[:4]
        clocks = "none" if launch == "-" else launch if launch == capture else f"{launch} to {capture}"
        rows[(group, figure, clocks)] = (fields[6], fields[7], fields[10])
    if not rows:
        fail(f"{path} judges no row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = [
        ".. " + "=" * 77,
        ".. integration_tables.rst : tables of the integration notes",
        ".. " + "=" * 77,
        "",
        f".. Written by scripts/integration_tables.py from the reports of run {args.run}",
        ".. (make integration-tables). Do not edit by hand.",
        "",
        "=" * 34,
        "Region request pruner: tables",
        "=" * 34,
        "",
        f"The tables below come from the build of run {args.run}. The integration",
        "notes say how to read them.",
        "",
        "1 Clock insertion delay",
        "=======================",
        "",
        "Late arrival of ``clk`` at the block's sinks, counted from the ``clk`` pin,",
        "in the functional mode, in ns.",
        "",
    ]
    rows = []
    for name, folder, _ in STEPPINGS:
        for corner in CORNERS:
            for group, count, low, mean, high, skew in clock_sinks(folder, corner):
                rows.append([name, corner, f"{int(count):,} {SINK_NAMES[group]}", low, mean, high, skew])
    out += table(["Stepping", "Corner", "Sinks", "Min", "Mean", "Max", "Skew"], rows)

    out += ["", "2 Reset bound shares", "====================", "",
            "The block's share of the one-period bound on each reset wire, at zero input",
            "transition, in ns: the worst of the rising and the falling edge where the",
            "view carries both.", ""]
    rows = []
    for name, _, handoff in STEPPINGS:
        shares = {corner: reset_shares(handoff, corner) for corner in CORNERS}
        for pin in ["rst_n", "bx_rst_n", "s_axi_aresetn"]:
            rows.append([name, pin] + [f"{shares[c][pin]:.3f}" for c in CORNERS])
    out += table(["Stepping", "Pin", "Slow", "Typical", "Fast"], rows)

    out += ["", "3 Hand-off view checks", "======================", "",
            "Worst slack of each port group, figure and clock pair, in ns, flat block",
            "and view, with the check's verdict at each corner.", ""]
    for index, (title, check) in enumerate(VIEW_CHECKS, 1):
        slow, fast = view_rows(check, "slow"), view_rows(check, "fast")
        if set(slow) != set(fast):
            fail(f"view check {check}: the corners judge different rows")
        rows = []
        for key in sorted(slow, key=lambda k: (list(GROUPS).index(k[0]), list(FIGURES).index(k[1]), k[2])):
            group, figure, clocks = key
            rows.append([GROUPS[group], FIGURES[figure], clocks, *slow[key][:2], *fast[key][:2],
                         slow[key][2], fast[key][2]])
        out += [f"3.{index} {title}", "-" * len(f"3.{index} {title}"), ""]
        out += table(["Ports", "Figure", "Clocks", "Slow flat", "Slow view", "Fast flat", "Fast view",
                      "Slow", "Fast"], rows)
        out.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()
