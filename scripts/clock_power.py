#!/usr/bin/env python3
# ==============================================================================
# clock_power.py : clock group power by cell class and tree level
# ==============================================================================
#
# clock_power.py --design LABEL NETLIST REPORT_FOLDER [--design ...] --out FILE
#
# For each design, the clock network is traced in the routed netlist from
# the clk and bx_clk ports through every cell that is not a storage element
# (buffers, inverters, muxes and the clock gates, entered at CLK). The
# per-instance power that the sign-off command's power check wrote
# (power/instances.tsv) is summed over those cells by class and by level,
# and the sum must match the check's clock group figure within TOLERANCE_MW.
# Figures are in mW.

import argparse
import collections
import csv
import json
import os
import re
import sys

TOLERANCE_MW = 0.005
CLOCK_PORTS = ("clk", "bx_clk")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "HI", "LO"}
CELL_PREFIX = "sky130_fd_sc_hd__"
# Storage elements end the clock network; the clock gates pass it on
STORAGE = re.compile(r"^sky130_fd_sc_hd__(s?df|s?dl|edf|dlx|dlr|sdf|dfb)")
GATE = re.compile(r"^sky130_fd_sc_hd__(s?dlclkp)_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class ClockPowerError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as source:
        text = source.read()
    if "module rrp" not in text:
        raise ClockPowerError(f"{path}: no module rrp")
    cells = {}
    drives = {}
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            net = net.lstrip("\\").strip()
            if not net or net.startswith("{"):
                continue
            if pin in OUTPUT_PINS:
                drives.setdefault(name, []).append(net)
            else:
                loads[net].append((name, pin))
    if not cells:
        raise ClockPowerError(f"{path}: no cell instance read")
    return cells, drives, loads


def clock_network(cells, drives, loads):
    """Each clock network cell with its level (1 next to the port)."""
    level = {}
    front = [(port, 0) for port in CLOCK_PORTS]
    for port, _ in front:
        if port not in loads:
            raise ClockPowerError(f"port {port} drives nothing")
    while front:
        net, depth = front.pop(0)
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if not cell.startswith(CELL_PREFIX) or name in level:
                continue
            if GATE.match(cell):
                if pin != "CLK":
                    continue
            elif STORAGE.match(cell):
                continue
            level[name] = depth + 1
            for out in drives.get(name, []):
                front.append((out, depth + 1))
    return level


def cell_class(name, cell):
    if GATE.match(cell):
        return "SRAM port gates" if re.search(r"\.u_port[01]_gate\.", name) else "other clock gates"
    if name.startswith("sram_clock_buffer_"):
        return "SRAM clock buffers"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "tree buffers"
    return "other cells"


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def read_power(folder):
    report_file = os.path.join(folder, "report.json")
    with open(report_file) as source:
        report = json.load(source)
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        raise ClockPowerError(f"{report_file}: the power check did not pass")
    try:
        group = check["figures"]["clock_power_mw"]["value"]
    except KeyError:
        raise ClockPowerError(f"{report_file}: no clock_power_mw figure")
    table = os.path.join(folder, "power", "instances.tsv")
    power = {}
    with open(table) as source:
        reader = csv.DictReader(source, delimiter="\t")
        wanted = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise ClockPowerError(f"{table}: columns {reader.fieldnames}, want {sorted(wanted)}")
        for row in reader:
            try:
                power[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e3,
                                          float(row["switching_w"]) * 1e3, float(row["total_w"]) * 1e3)
            except ValueError:
                raise ClockPowerError(f"{table}: unparsed line {reader.line_num}")
    if not power:
        raise ClockPowerError(f"{table}: no instance")
    return group, power


def summarize(label, netlist, folder):
    cells, drives, loads = read_netlist(netlist)
    level = clock_network(cells, drives, loads)
    group, power = read_power(folder)
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_level = collections.defaultdict(collections.Counter)
    for name, depth in level.items():
        if name not in power:
            raise ClockPowerError(f"{label}: clock cell {name} has no power figure")
        cell, internal, switching, total = power[name]
        if cell != cells[name]:
            raise ClockPowerError(f"{label}: {name} is {cells[name]} in the netlist, {cell} in the power table")
        figures = by_class[cell_class(name, cell)]
        figures[0] += 1
        figures[1] += internal
        figures[2] += switching
        figures[3] += total
        by_level[depth][cell.replace(CELL_PREFIX, "")] += 1
    traced = sum(figures[3] for figures in by_class.values())
    if abs(traced - group) > TOLERANCE_MW:
        raise ClockPowerError(f"{label}: the traced clock cells give {traced:.3f} mW, "
                              f"the power check's clock group {group:.3f} mW")
    return {"label": label, "group": group, "traced": traced, "classes": by_class, "levels": by_level}


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def write_table(designs, out):
    lines = ["Clock group by cell class (mW)", ""]
    lines.append(f"{'design':8} {'class':20} {'cells':>6} {'internal':>9} {'switching':>9} {'total':>8}")
    for design in designs:
        for name in sorted(design["classes"]):
            count, internal, switching, total = design["classes"][name]
            lines.append(f"{design['label']:8} {name:20} {count:6d} {internal:9.3f} {switching:9.3f} {total:8.3f}")
        lines.append(f"{design['label']:8} {'traced':20} {'':6} {'':9} {'':9} {design['traced']:8.3f}")
        lines.append(f"{design['label']:8} {'clock group':20} {'':6} {'':9} {'':9} {design['group']:8.3f}")
    lines += ["", "Clock network cells by level and cell"]
    sizes = sorted({size for design in designs for counts in design["levels"].values() for size in counts})
    lines.append(f"{'design':8} {'level':>5} " + " ".join(f"{size:>10}" for size in sizes) + f" {'all':>6}")
    for design in designs:
        for depth in sorted(design["levels"]):
            counts = design["levels"][depth]
            lines.append(f"{design['label']:8} {depth:5d} " + " ".join(f"{counts[size]:10d}" for size in sizes)
                         + f" {sum(counts.values()):6d}")
    text = "\n".join(lines) + "\n"
    with open(out, "w") as sink:
        sink.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", nargs=3, action="append", required=True,
                        metavar=("LABEL", "NETLIST", "REPORT_FOLDER"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        designs = [summarize(*design) for design in args.design]
    except (ClockPowerError, OSError, json.JSONDecodeError) as error:
        print(f"clock_power.py: FAIL, {error}", file=sys.stderr)
        return 1
    print(write_table(designs, args.out), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
