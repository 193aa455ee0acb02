#!/usr/bin/env python3
# ==============================================================================
# duty_activity.py : SRAM port duty of the RTL run against the netlist's
# ==============================================================================
#
# duty_activity.py DUTY_TABLE POWER_FOLDER --out FILE
#
# DUTY_TABLE is the table that sram_duty.py writes from the RTL workload
# waveform. POWER_FOLDER is a run of the sign-off command's power check,
# whose activity/activity.tcl holds, for each macro pin of the routed
# netlist's workload simulation, its toggle rate (per second) and the share
# of time at 1. For each of the 14 ports:
#
# - the rising edges of its clock pin, from the toggle rate over the
#   workload time, must equal the table's clocked edges of the whole run
#   (a pin that ends high has one toggle fewer than twice its rising edges);
# - the share of time with csb low must equal the table's enabled share of
#   the whole run within ENABLED_TOLERANCE, since the netlist's share counts
#   time and the table counts edges.

import argparse
import json
import os
import re
import sys

ENABLED_TOLERANCE = 0.001
TOGGLE_SLACK = 0.05
PORT_LINE = re.compile(r"^(\S+) p([01])\s+(\d+)\s+[\d.]+ %\s+(\d+)\s+[\d.]+ %\s+(\d+)\s+[\d.]+ %\s+(\d+)\s+[\d.]+ %\s*$")
EDGES_LINE = re.compile(r"^Whole run: edges 0 to (\d+) \((\d+) edges\)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')


class DutyError(Exception):
    pass


def read_duty(path):
    ports = {}
    edges = None
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            match = EDGES_LINE.match(line)
            if match:
                edges = int(match.group(2))
                continue
            match = PORT_LINE.match(line)
            if match:
                macro, port = match.group(1), int(match.group(2))
                ports[(macro, port)] = {"enabled": int(match.group(3)), "clocked": int(match.group(5))}
            elif line.startswith(("g_lane", "u_")):
                raise DutyError(f"{path}: unparsed line: {line}")
    if edges is None:
        raise DutyError(f"{path}: no whole-run line")
    if len(ports) != 14:
        raise DutyError(f"{path}: {len(ports)} ports, want 14")
    return edges, ports


def read_activity(folder):
    report_file = os.path.join(folder, "report.json")
    with open(report_file) as source:
        report = json.load(source)
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        raise DutyError(f"{report_file}: the power check did not pass")
    try:
        workload_ns = check["figures"]["workload_ns"]["value"]
    except KeyError:
        raise DutyError(f"{report_file}: no workload_ns figure")
    activity_file = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    with open(activity_file) as source:
        for number, line in enumerate(source, 1):
            if "u_macro." not in line:
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise DutyError(f"{activity_file}:{number}: unparsed line")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise DutyError(f"{activity_file}:{number}: unparsed figures")
    return workload_ns, activity


def compare(duty_file, folder):
    edges, ports = read_duty(duty_file)
    workload_ns, activity = read_activity(folder)
    rows = []
    failures = []
    for (macro, port), rtl in sorted(ports.items()):
        clock_pin, csb_pin = f"{macro}.clk{port}", f"{macro}.csb{port}"
        for pin in (clock_pin, csb_pin):
            if pin not in activity:
                raise DutyError(f"no activity for {pin} in {folder}")
        toggles = activity[clock_pin][0] * workload_ns * 1e-9
        rising = round((toggles + 0.5) / 2)
        if abs(toggles - 2 * rising) > TOGGLE_SLACK and abs(toggles - (2 * rising - 1)) > TOGGLE_SLACK:
            raise DutyError(f"{clock_pin}: {toggles:.3f} toggles is no whole number of edges")
        enabled = 1.0 - activity[csb_pin][1]
        rtl_enabled = rtl["enabled"] / edges
        name = f"{macro} p{port}"
        ok = rising == rtl["clocked"] and abs(enabled - rtl_enabled) <= ENABLED_TOLERANCE
        if rising != rtl["clocked"]:
            failures.append(f"{name}: clocked on {rising} edges in the netlist, {rtl['clocked']} in the RTL run")
        if abs(enabled - rtl_enabled) > ENABLED_TOLERANCE:
            failures.append(f"{name}: enabled {100 * enabled:.2f} % of the time in the netlist, "
                            f"{100 * rtl_enabled:.2f} % of the edges in the RTL run")
        rows.append((name, rtl["clocked"], rising, rtl_enabled, enabled, "pass" if ok else "FAIL"))
    return edges, workload_ns, rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("duty", help="duty table of sram_duty.py")
    parser.add_argument("power", help="folder of a power check run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        edges, workload_ns, rows, failures = compare(args.duty, args.power)
    except (DutyError, OSError, json.JSONDecodeError) as error:
        print(f"duty_activity.py: FAIL, {error}", file=sys.stderr)
        return 1
    lines = [f"RTL duty {args.duty} ({edges} edges) against the netlist activity of {args.power} "
             f"({workload_ns:.3f} ns)", "",
             f"{'Port':38} {'Clocked RTL':>11} {'netlist':>8} {'Enabled RTL':>11} {'netlist':>8}  Result"]
    for name, rtl_clocked, clocked, rtl_enabled, enabled, result in rows:
        lines.append(f"{name:38} {rtl_clocked:11d} {clocked:8d} {100 * rtl_enabled:10.2f}% {100 * enabled:7.2f}%  {result}")
    lines.append("")
    lines += [f"FAIL, {failure}" for failure in failures]
    lines.append(f"{len(rows) - len({f.split(':')[0] for f in failures})} of {len(rows)} ports agree")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as sink:
        sink.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
