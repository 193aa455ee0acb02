#!/usr/bin/env python3
# ==============================================================================
# skew_trace.py : clock sink moves between two extracted layouts
# ==============================================================================

import argparse
import csv
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_def import WIDTH, parse_statement, split_entry  # noqa: E402
from layout_db import Def, unescape  # noqa: E402

PITCH = {"li1": 460, "met1": 340, "met2": 460, "met3": 680, "met4": 920, "met5": 3400}


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tables of the timer
# ------------------------------------------------------------------------------

def read_table(path, key, columns):
    if not os.path.exists(path):
        raise TraceError(f"{path} is missing")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = set(columns) - set(reader.fieldnames or [])
        if missing:
            raise TraceError(f"{path} lacks the columns {', '.join(sorted(missing))}")
        rows = {}
        for row in reader:
            if row[key] in rows:
                raise TraceError(f"{path} lists {row[key]} twice")
            rows[row[key]] = row
    if not rows:
        raise TraceError(f"{path} has no rows")
    return rows


def sign_off_skew(path):
    if not os.path.exists(path):
        raise TraceError(f"{path} is missing")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if "clock_skew_ns" not in figures:
        raise TraceError(f"{path} gives no clock_skew_ns")
    return float(figures["clock_skew_ns"])


def spread(sinks, kinds):
    chosen = [(float(row["arrival_ns"]), name) for name, row in sinks.items() if row["kind"] in kinds]
    return min(chosen), max(chosen)


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------

class Spef:
    """Total capacitance of every net, and the coupling of chosen nets by the
    net on the other side."""

    def __init__(self, path, wanted):
        if not os.path.exists(path):
            raise TraceError(f"{path} is missing")
        self.names = {}
        self.total = {}
        self.pins = {}
        self.coupling_nodes = defaultdict(list)
        self.ground = defaultdict(float)
        scale = None
        section = None
        current = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
                    continue
                if line.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                if line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                    section = None
                    continue
                if line.startswith("*D_NET"):
                    _, index, total = line.split()[:3]
                    current = self.name(index)
                    if scale is None:
                        raise TraceError(f"{path} gives no *C_UNIT before its nets")
                    self.total[current] = float(total) * scale
                    self.pins[current] = set()
                    section = "conn"
                    continue
                if line.startswith("*CAP"):
                    section = "cap"
                    continue
                if line.startswith("*RES") or line.startswith("*END"):
                    section = None
                    continue
                words = line.split()
                if not words:
                    continue
                if section == "map" and words[0].startswith("*"):
                    self.names[words[0]] = unescape(words[1])
                elif section == "conn" and words[0] in ("*I", "*P"):
                    self.pins[current].add(words[1])
                elif section == "cap" and current in wanted:
                    if len(words) == 4:
                        self.coupling_nodes[current].append((words[2], float(words[3]) * scale))
                    elif len(words) == 3:
                        self.ground[current] += float(words[2]) * scale
        if not self.total:
            raise TraceError(f"{path} holds no net")
        self.node_net = {}
        for net, pins in self.pins.items():
            for pin in pins:
                self.node_net[pin] = net

    def name(self, token):
        return self.names.get(token, unescape(token))

    def net_of_node(self, node):
        if node in self.node_net:
            return self.node_net[node]
        base = node.split(":")[0]
        return self.name(base)

    def coupling(self, net):
        by_net = defaultdict(float)
        for node, value in self.coupling_nodes.get(net, []):
            by_net[self.net_of_node(node)] += value
        return by_net

    def pin_names(self, net):
        names = set()
        for pin in self.pins.get(net, ()):
            if ":" in pin:
                instance, port = pin.rsplit(":", 1)
                names.add(f"{self.name(instance)}/{port}")
            else:
                names.add(self.name(pin))
        return names


# ------------------------------------------------------------------------------
# DEF wiring
# ------------------------------------------------------------------------------

def wire_segments(layout, net):
    """Straight wires of a net as (layer, horizontal, axis, low, high, width)."""
    header, statements = split_entry(layout.net_text(net))
    segments = []
    for chunk in statements:
        statement = parse_statement(chunk)
        layer = statement["layer"]
        points = statement["points"]
        if layer not in WIDTH:
            continue
        for (x0, y0, _), (x1, y1, _) in zip(points, points[1:]):
            if y0 == y1:
                segments.append((layer, True, y0, min(x0, x1), max(x0, x1), WIDTH[layer]))
            elif x0 == x1:
                segments.append((layer, False, x0, min(y0, y1), max(y0, y1), WIDTH[layer]))
    return segments


def runs_beside(first, second, tracks, units):
    """Same-layer parallel runs within the given number of tracks, as
    (layer, spacing um, parallel length um, start and end in um), nearest
    first."""
    found = []
    for layer, horizontal, axis, low, high, width in first:
        limit = tracks * PITCH[layer]
        for other_layer, other_horizontal, other_axis, other_low, other_high, other_width in second:
            if other_layer != layer or other_horizontal != horizontal:
                continue
            spacing = abs(axis - other_axis) - (width + other_width) / 2
            start, end = max(low, other_low), min(high, other_high)
            if spacing <= limit and end > start:
                ends = ((start, axis), (end, axis)) if horizontal else ((axis, start), (axis, end))
                found.append((layer, spacing / units, (end - start) / units,
                              tuple(value / units for point in ends for value in point)))
    return sorted(found, key=lambda run: (run[1], -run[2]))


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="table prefix of the earlier layout")
    parser.add_argument("--after", required=True, help="table prefix of the later layout")
    parser.add_argument("--before-spef", required=True)
    parser.add_argument("--after-spef", required=True)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-report", required=True, help="sign-off report.json of the earlier layout")
    parser.add_argument("--after-report", required=True, help="sign-off report.json of the later layout")
    parser.add_argument("--changed", required=True, help="nets that the ECO routed again, one a line")
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    parser.add_argument("--cap-ff", type=float, default=0.1)
    parser.add_argument("--tracks", type=int, default=3)
    parser.add_argument("--out", required=True, help="prefix of the tables written")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Sinks
    before = read_table(args.before + "_sinks.tsv", "sink", ["sink", "kind", "arrival_ns", "net"])
    after = read_table(args.after + "_sinks.tsv", "sink", ["sink", "kind", "arrival_ns", "net"])
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    if only_before or only_after:
        raise TraceError("sinks differ: {} only before ({}), {} only after ({})".format(
            len(only_before), " ".join(only_before[:5]), len(only_after), " ".join(only_after[:5])))

    tree_columns = ["pin", "role", "net", "parent", "arrival_ns", "slew_ns"]
    tree_before = read_table(args.before + "_tree.tsv", "pin", tree_columns)
    tree_after = read_table(args.after + "_tree.tsv", "pin", tree_columns)
    differing = [pin for pin in set(tree_before) | set(tree_after)
                 if pin not in tree_before or pin not in tree_after
                 or (tree_before[pin]["net"], tree_before[pin]["parent"]) != (tree_after[pin]["net"], tree_after[pin]["parent"])]
    if differing:
        raise TraceError(f"the clock trees differ at {len(differing)} pins, first {sorted(differing)[0]}")

    # Skew against the sign-off figures
    say(f"{'layout':<8} {'sinks':>6} {'skew_ns':>9} {'signoff_ns':>10} {'all_ns':>9}  earliest, latest register")
    skews = {}
    for label, sinks, report in (("before", before, args.before_report), ("after", after, args.after_report)):
        (early, early_pin), (late, late_pin) = spread(sinks, {"register"})
        (all_early, _), (all_late, _) = spread(sinks, {"register", "sram"})
        figure = sign_off_skew(report)
        skews[label] = (late - early, early_pin, late_pin)
        say(f"{label:<8} {len(sinks):>6} {late - early:>9.6f} {figure:>10.6f} {all_late - all_early:>9.6f}  "
            f"{early_pin} at {early:.6f}, {late_pin} at {late:.6f}")
        # The tables must give the sign-off skew, which counts registers only.
        if abs(late - early - figure) > 0.0005:
            raise TraceError(f"{label}: register skew {late - early:.6f} ns differs from the sign-off's {figure:.6f} ns")
    say()

    # Moved sinks
    changes = {}
    for sink in before:
        changes[sink] = (float(after[sink]["arrival_ns"]) - float(before[sink]["arrival_ns"])) * 1000.0
    ordered = sorted(changes, key=lambda sink: (-abs(changes[sink]), sink))
    moved = [sink for sink in ordered if abs(changes[sink]) > args.threshold_ps]
    with open(args.out + "_sinks.tsv", "w") as handle:
        handle.write("sink\tkind\tbefore_ns\tafter_ns\tchange_ps\tmoved\n")
        for sink in ordered:
            handle.write(f"{sink}\t{before[sink]['kind']}\t{before[sink]['arrival_ns']}\t{after[sink]['arrival_ns']}"
                         f"\t{changes[sink]:.3f}\t{'yes' if sink in moved else 'no'}\n")
    values = sorted(changes.values())
    say(f"sinks moved by more than {args.threshold_ps:g} ps: {len(moved)} of {len(changes)}, "
        f"changes from {values[0]:+.3f} to {values[-1]:+.3f} ps, median {values[len(values) // 2]:+.3f} ps")
    for label in ("before", "after"):
        _, early_pin, late_pin = skews[label]
        say(f"skew set {label} by {early_pin} ({changes[early_pin]:+.3f} ps) and {late_pin} ({changes[late_pin]:+.3f} ps)")
    say()
    say(f"{'change_ps':>9} {'before_ns':>9} {'after_ns':>9}  sink")
    for sink in ordered[:10]:
        say(f"{changes[sink]:>+9.3f} {float(before[sink]['arrival_ns']):>9.6f} {float(after[sink]['arrival_ns']):>9.6f}  {sink}")
    say()

    # Clock nets on the moved sinks' paths
    net_driver = {}
    for pin, row in tree_before.items():
        if row["role"] == "driver":
            net_driver[row["net"]] = pin
    net_loads = defaultdict(list)
    for pin, row in tree_before.items():
        if row["role"] != "driver":
            net_loads[row["net"]].append(pin)

    def arrival(tree, pin):
        return float(tree[pin]["arrival_ns"]) if pin in tree else 0.0

    below = defaultdict(int)
    for sink in moved:
        pin = sink
        seen = set()
        while pin in tree_before:
            net = tree_before[pin]["net"]
            if net not in seen:
                below[net] += 1
                seen.add(net)
            pin = tree_before[pin]["parent"]

    clock_nets = sorted(set(row["net"] for row in tree_before.values()))
    spef_before = Spef(args.before_spef, set(clock_nets))
    spef_after = Spef(args.after_spef, set(clock_nets))
    for label, spef in (("before", spef_before), ("after", spef_after)):
        missing = [net for net in clock_nets if net not in spef.total]
        if missing:
            raise TraceError(f"{label} SPEF lacks {len(missing)} clock nets, first {missing[0]}")

    rows = []
    for net in clock_nets:
        driver = net_driver.get(net)
        if driver:
            source = tree_before[driver]["parent"]
            cell_change = ((arrival(tree_after, driver) - arrival(tree_after, source))
                           - (arrival(tree_before, driver) - arrival(tree_before, source))) * 1000.0
            slew_change = (float(tree_after[source]["slew_ns"]) - float(tree_before[source]["slew_ns"])) * 1000.0 \
                if source in tree_before else 0.0
        else:
            cell_change = 0.0
            slew_change = 0.0
        wire_change = 0.0
        for load in net_loads[net]:
            start = driver or tree_before[load]["parent"]
            change = ((arrival(tree_after, load) - arrival(tree_after, start))
                      - (arrival(tree_before, load) - arrival(tree_before, start))) * 1000.0
            if abs(change) > abs(wire_change):
                wire_change = change
        pins_changed = len(spef_before.pin_names(net) ^ spef_after.pin_names(net))
        rows.append({"net": net, "driver": driver or "port", "moved_below": below.get(net, 0),
                     "cap_before_ff": spef_before.total[net], "cap_after_ff": spef_after.total[net],
                     "cap_change_ff": spef_after.total[net] - spef_before.total[net],
                     "cell_change_ps": cell_change, "input_slew_change_ps": slew_change,
                     "wire_change_ps": wire_change, "pins_changed": pins_changed})
    rows.sort(key=lambda row: (-abs(row["cap_change_ff"]), row["net"]))
    with open(args.out + "_nets.tsv", "w") as handle:
        columns = list(rows[0])
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(f"{row[column]:.4f}" if isinstance(row[column], float) else str(row[column])
                                   for column in columns) + "\n")
    pin_changes = [row["net"] for row in rows if row["pins_changed"]]
    if pin_changes:
        say(f"clock nets whose pins changed: {' '.join(pin_changes)}")
    grown = [row for row in rows if abs(row["cap_change_ff"]) >= args.cap_ff]
    say(f"clock nets: {len(rows)}, {len(grown)} changed by {args.cap_ff:g} fF or more, "
        f"{len(pin_changes)} with other pins")
    say(f"{'cap_ff':>8} {'change':>7} {'cell_ps':>8} {'wire_ps':>8} {'moved':>6}  net (driver)")
    for row in grown[:25]:
        say(f"{row['cap_after_ff']:>8.2f} {row['cap_change_ff']:>+7.2f} {row['cell_change_ps']:>+8.3f} "
            f"{row['wire_change_ps']:>+8.3f} {row['moved_below']:>6}  {row['net']} ({row['driver']})")
    say(f"all clock nets in {args.out}_nets.tsv")
    say()

    # Paths of the sinks that set the skew
    cap_change = {row["net"]: row["cap_change_ff"] for row in rows}
    setting = []
    for label in ("before", "after"):
        for pin in skews[label][1:]:
            if pin not in setting:
                setting.append(pin)
    say("paths of the sinks that set the skew, root first: change of arrival at each pin and its net's capacitance")
    for sink in setting:
        path = []
        pin = sink
        while pin in tree_before:
            path.append(pin)
            pin = tree_before[pin]["parent"]
        say(f"  {sink} ({changes[sink]:+.3f} ps)")
        previous = 0.0
        for pin in reversed(path):
            change = (arrival(tree_after, pin) - arrival(tree_before, pin)) * 1000.0
            net = tree_before[pin]["net"]
            say(f"    {change:>+8.3f} ps {change - previous:>+8.3f} ps {cap_change[net]:>+7.3f} fF  "
                f"{pin} on {net}")
            previous = change
    say()

    # Changed nets from the DEFs
    layout_before = Def(args.before_def)
    layout_after = Def(args.after_def)
    rerouted = set()
    for net in set(layout_before.nets) | set(layout_after.nets):
        if net not in layout_before.nets or net not in layout_after.nets \
                or layout_before.net_text(net) != layout_after.net_text(net):
            rerouted.add(net)
    with open(args.changed) as handle:
        listed = set(unescape(line.strip()) for line in handle if line.strip())
    say(f"nets that differ between the DEFs: {len(rerouted)}, the ECO lists {len(listed)}, "
        f"{len(rerouted - listed)} unlisted, {len(listed - rerouted)} listed but equal")
    if rerouted - listed:
        say(f"unlisted: {' '.join(sorted(rerouted - listed)[:20])}")
    clock_rerouted = sorted(rerouted & set(clock_nets))
    say(f"clock nets whose wiring differs: {len(clock_rerouted)} {' '.join(clock_rerouted)}")
    say()

    # Coupling of the changed clock nets
    coupling_rows = []
    summaries = []
    for row in grown:
        net = row["net"]
        coupling_before = spef_before.coupling(net)
        coupling_after = spef_after.coupling(net)
        changed_sum = other_sum = 0.0
        for other in set(coupling_before) | set(coupling_after):
            change = coupling_after.get(other, 0.0) - coupling_before.get(other, 0.0)
            if other in rerouted:
                changed_sum += change
            else:
                other_sum += change
            if abs(change) > 1e-6:
                coupling_rows.append((net, other, coupling_before.get(other, 0.0), coupling_after.get(other, 0.0),
                                      change, other in rerouted))
        ground_change = spef_after.ground[net] - spef_before.ground[net]
        summaries.append((net, row["cap_change_ff"], changed_sum, other_sum, ground_change))
    say("capacitance change of each changed clock net (fF), split by the other side")
    say(f"{'total':>7} {'changed':>8} {'others':>7} {'ground':>7}  clock net")
    for net, total, changed_sum, other_sum, ground_change in summaries[:25]:
        say(f"{total:>+7.3f} {changed_sum:>+8.3f} {other_sum:>+7.3f} {ground_change:>+7.3f}  {net}")
    totals = [sum(entry[index] for entry in summaries) for index in range(1, 5)]
    say(f"{totals[0]:>+7.3f} {totals[1]:>+8.3f} {totals[2]:>+7.3f} {totals[3]:>+7.3f}  sum over {len(summaries)} nets")
    say()
    coupling_rows.sort(key=lambda entry: (entry[0], -abs(entry[4])))
    with open(args.out + "_coupling.tsv", "w") as handle:
        handle.write("clock_net\tother_net\tbefore_ff\tafter_ff\tchange_ff\tother_changed\n")
        for net, other, value_before, value_after, change, changed in coupling_rows:
            handle.write(f"{net}\t{other}\t{value_before:.4f}\t{value_after:.4f}\t{change:+.4f}\t"
                         f"{'yes' if changed else 'no'}\n")
    say()
    say(f"{'before':>7} {'after':>7} {'change':>7}  clock net, changed net beside it")
    grown_pairs = [entry for entry in sorted(coupling_rows, key=lambda entry: -entry[4])
                   if entry[5] and entry[4] >= args.cap_ff]
    for net, other, value_before, value_after, change, changed in grown_pairs[:20]:
        say(f"{value_before:>7.3f} {value_after:>7.3f} {change:>+7.3f}  {net}, {other}")
    say(f"pairs of a clock net and a changed net whose coupling grew by {args.cap_ff:g} fF or more: "
        f"{len(grown_pairs)}, all in {args.out}_coupling.tsv")
    say()

    # Parallel runs beside the changed clock nets
    neighbour_rows = []
    for row in grown:
        clock_segments = wire_segments(layout_after, row["net"])
        for other in sorted(rerouted):
            if other not in layout_after.nets:
                continue
            runs = runs_beside(clock_segments, wire_segments(layout_after, other), args.tracks, layout_after.units)
            if runs:
                length = sum(run[2] for run in runs)
                longest = max(runs, key=lambda run: run[2])
                where = "{} ({:.2f} {:.2f}) to ({:.2f} {:.2f})".format(longest[0], *longest[3])
                length_before = 0.0
                if other in layout_before.nets:
                    length_before = sum(run[2] for run in runs_beside(
                        wire_segments(layout_before, row["net"]), wire_segments(layout_before, other),
                        args.tracks, layout_before.units))
                neighbour_rows.append((row["net"], other, runs[0][0], runs[0][1], length, len(runs), where,
                                       length_before))
    neighbour_rows.sort(key=lambda entry: (entry[0], -entry[4]))
    with open(args.out + "_beside.tsv", "w") as handle:
        handle.write("clock_net\tchanged_net\tnearest_layer\tnearest_spacing_um\tparallel_um\truns\tlongest_run"
                     "\tparallel_before_um\n")
        for net, other, layer, spacing, length, count, where, length_before in neighbour_rows:
            handle.write(f"{net}\t{other}\t{layer}\t{spacing:.3f}\t{length:.2f}\t{count}\t{where}"
                         f"\t{length_before:.2f}\n")
    say(f"changed nets within {args.tracks} tracks of a changed clock net on one layer, after the ECO: "
        f"{len(neighbour_rows)} pairs, all in {args.out}_beside.tsv")
    say(f"{'length_um':>9} {'before':>7} {'runs':>4} {'nearest_um':>10}  clock net, changed net, longest run")
    for net, other, layer, spacing, length, count, where, length_before in sorted(
            neighbour_rows, key=lambda entry: -entry[4])[:20]:
        say(f"{length:>9.2f} {length_before:>7.2f} {count:>4} {spacing:>10.3f}  {net}, {other}, {where}")

    with open(args.out + ".rpt", "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except TraceError as error:
        print(f"skew_trace: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
