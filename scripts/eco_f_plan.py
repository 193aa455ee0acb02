#!/usr/bin/env python3
# ==============================================================================
# eco_f_plan.py : stepping F's patch mapped onto derivative E's spares
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_def  # noqa: E402
from layout_db import Def, Lef  # noqa: E402
from netlist import Library, Netlist, cone, simulate  # noqa: E402

HD = "sky130_fd_sc_hd__"
WIDTH = 13
VALUES = 1 << WIDTH

# ------------------------------------------------------------------------------
# Spare functions
# ------------------------------------------------------------------------------

# Each logic function of the patch, and the spare cells that can take it in
# order of preference. Pins left out stay on the cluster's low tie, and
# "hi" pins move to its high tie.
IMPLEMENTATIONS = {
    "NAND": [("nand2_2", {"A": 0, "B": 1}, {}),
             ("a21oi_2", {"A1": 0, "A2": 1}, {}),
             ("o21ai_2", {"A1": 0, "B1": 1}, {})],
    "NOR":  [("nor2_2", {"A": 0, "B": 1}, {}),
             ("o21ai_2", {"A1": 0, "A2": 1}, {"B1": "hi"}),
             ("a21oi_2", {"A1": 0, "B1": 1}, {"A2": "hi"})],
    "INV":  [("inv_2", {"A": 0}, {}),
             ("nor2_2", {"A": 0}, {}),
             ("nand2_2", {"A": 0}, {"B": "hi"}),
             ("xnor2_1", {"A": 0}, {})],
    "XOR":  [("xor2_1", {"A": 0, "B": 1}, {})],
    "XNOR": [("xnor2_1", {"A": 0, "B": 1}, {})],
    "BUF":  [("buf_4", {"A": 0}, {})],
}
OUTPUT_PIN = {"nand2_2": "Y", "nor2_2": "Y", "inv_2": "Y", "xor2_1": "X", "xnor2_1": "Y",
              "a21oi_2": "Y", "o21ai_2": "Y", "mux2_2": "X", "buf_4": "X"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="derivative E's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="derivative E's DEF")
    parser.add_argument("--liberty", required=True, help="slow corner Liberty")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--reference", help="stepping F's synthesized netlist")
    parser.add_argument("--function", choices=["increment"],
                        help="take the planned function instead of a reference netlist")
    parser.add_argument("--register", default="u_peak.search_threshold")
    parser.add_argument("--source", default="u_sequencer.crossing_threshold")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--wire-cap", type=float, default=0.20, help="fF per um")
    parser.add_argument("--detour", type=float, default=1.25, help="routed length over half perimeter")
    parser.add_argument("--source-reach", type=float, default=60.0,
                        help="um from a source register within which a copy of it may stand in for it")
    parser.add_argument("--slew-limit", type=float, default=0.5, help="ns")
    parser.add_argument("--slew-target", type=float, default=0.45,
                        help="ns, the transition at which the reach of a driver of a long net is read")
    parser.add_argument("--long-net", type=float, default=100.0,
                        help="um of estimated wire beyond which a net is judged at the slew target")
    parser.add_argument("--contact-room", type=float, default=0.34,
                        help="um of a freed pin that a tie net's wiring must leave for a contact")
    parser.add_argument("--input-slew", type=float, default=0.5, help="ns")
    parser.add_argument("--extra", default="",
                        help="cells added to every cluster for a mix study, such as buf_4=2 (no plan is written)")
    parser.add_argument("--plan", required=True, help="Tcl plan for the edit session")
    parser.add_argument("--record", required=True, help="mapping record")
    args = parser.parse_args()
    if bool(args.reference) == bool(args.function):
        parser.error("give exactly one of --reference and --function")
    return args


# ------------------------------------------------------------------------------
# Exhaustive vectors
# ------------------------------------------------------------------------------

def source_vector(bit, blocks):
    """Bit of every source value 0 to 8191, repeated for each control block."""
    period = 1 << bit
    pattern = ("0" * period + "1" * period) * (VALUES // (2 * period))
    return int((pattern[::-1]) * blocks, 2) if blocks else 0


def constant_vector(value, blocks, block):
    return ((1 << VALUES) - 1) << (VALUES * block) if value else 0


class Vectors:
    """Source values exhaustively, and every control assignment as a block."""

    def __init__(self, sources, controls):
        self.sources = sources
        self.controls = controls
        self.blocks = 1 << len(controls)
        self.mask = (1 << (VALUES * self.blocks)) - 1
        self.values = {}
        for bit, net in enumerate(sources):
            self.values[net] = source_vector(bit, self.blocks)
        for number, net in enumerate(controls):
            vector = 0
            for block in range(self.blocks):
                if (block >> number) & 1:
                    vector |= constant_vector(1, self.blocks, block)
            self.values[net] = vector

    def block(self, vector, block):
        return (vector >> (VALUES * block)) & ((1 << VALUES) - 1)


def increment_bit(bit):
    vector = 0
    for value in range(VALUES):
        result = min(value + 1, VALUES - 1)
        vector |= ((result >> bit) & 1) << value
    return vector


# ------------------------------------------------------------------------------
# Frontiers of the changed cones
# ------------------------------------------------------------------------------

def register_cells(netlist, stem):
    found = {}
    pattern = re.compile(re.escape(stem) + r"\[(\d+)\]")
    for name, (master, connections) in netlist.cells.items():
        match = pattern.match(name)
        if match and "Q" in connections and connections["Q"].startswith(stem):
            found[int(match.group(1))] = name
    return found


def supports(netlist, library, gates, leaves):
    support = {leaf: {leaf} for leaf in leaves}
    for name in gates:
        master, connections = netlist.cells[name]
        inputs = set()
        for pin, net in connections.items():
            if pin not in library.outputs(master):
                inputs |= support[netlist.resolve(net)]
        for pin in library.outputs(master):
            if pin in connections:
                support[netlist.resolve(connections[pin])] = inputs
    return support


def frontier(netlist, library, gates, leaves, source_nets):
    """Gate pins where a net of the source alone enters logic that is not."""
    support = supports(netlist, library, gates, leaves)
    pins = []
    for name in gates:
        master, connections = netlist.cells[name]
        outputs = [connections[pin] for pin in library.outputs(master) if pin in connections]
        if all(support[netlist.resolve(net)] <= source_nets for net in outputs):
            continue
        for pin, net in connections.items():
            net = netlist.resolve(net)
            if pin not in library.outputs(master) and support[net] and support[net] <= source_nets:
                pins.append((name, pin, net))
    return pins


def analyse(netlist, library, register, source):
    flops = register_cells(netlist, register)
    sources = register_cells(netlist, source)
    if sorted(flops) != list(range(WIDTH)) or sorted(sources) != list(range(WIDTH)):
        raise SystemExit(f"eco_f_plan: expected {WIDTH} flops of {register} and of {source},"
                         f" found {len(flops)} and {len(sources)}")
    source_nets = [netlist.resolve(netlist.cells[sources[bit]][1]["Q"]) for bit in range(WIDTH)]
    source_set = set(source_nets)

    bits = []
    for bit in range(WIDTH):
        flop = flops[bit]
        data = netlist.resolve(netlist.cells[flop][1]["D"])
        gates, leaves = cone(netlist, library, data)
        controls = sorted(leaves - source_set)
        if len(controls) > 4:
            raise SystemExit(f"eco_f_plan: {flop} has {len(controls)} leaves outside the source: {controls}")
        pins = frontier(netlist, library, gates, leaves, source_set)
        nets = sorted({net for _, _, net in pins})
        if len(nets) != 1:
            raise SystemExit(f"eco_f_plan: {flop} takes the source through {len(nets)} nets ({nets}), expected one")
        vectors = Vectors(source_nets, controls)
        values = simulate(netlist, library, gates, vectors.values, vectors.mask)
        crossing = values[nets[0]]
        output = values[data]

        # The load: every control block in which the flop takes the frontier net
        everything = (1 << VALUES) - 1
        loads = {}
        for block in range(vectors.blocks):
            frontier_value = vectors.block(crossing, block)
            data_value = vectors.block(output, block)
            if data_value == frontier_value:
                loads[block] = 0
            elif data_value == frontier_value ^ everything:
                loads[block] = 1
        if not loads or len(set(loads.values())) != 1:
            raise SystemExit(f"eco_f_plan: no control assignment of {flop} loads the net {nets[0]} in one polarity")
        load = (sorted(loads), next(iter(loads.values())))
        bits.append({"bit": bit, "flop": flop, "data": data, "gates": gates, "controls": controls,
                     "pins": pins, "net": nets[0], "load": load, "vectors": vectors, "old": output})
    return bits, source_nets, sources, flops


def reference_function(bits, reference, library, register, source):
    """Stepping F's data function of every flop, on the same vectors."""
    flops = register_cells(reference, register)
    sources = register_cells(reference, source)
    if sorted(flops) != list(range(WIDTH)) or sorted(sources) != list(range(WIDTH)):
        raise SystemExit(f"eco_f_plan: the reference lacks the flops of {register} or {source}")
    functions = []
    for entry in bits:
        data = reference.resolve(reference.cells[flops[entry["bit"]]][1]["D"])
        gates, leaves = cone(reference, library, data)
        vectors = entry["vectors"]
        names = {}
        for bit in range(WIDTH):
            names[reference.resolve(reference.cells[sources[bit]][1]["Q"])] = vectors.sources[bit]
        values = {}
        for leaf in leaves:
            known = names.get(leaf, leaf)
            if known not in vectors.values:
                raise SystemExit(f"eco_f_plan: the reference's {flops[entry['bit']]} reads {leaf},"
                                 f" which derivative E's cone does not")
            values[leaf] = vectors.values[known]
        functions.append(simulate(reference, library, gates, values, vectors.mask)[data])
    return functions


# ------------------------------------------------------------------------------
# Source nets
# ------------------------------------------------------------------------------

def source_candidates(netlist, library, net, inverted=False, depth=0):
    """Nets that carry a source bit through buffers and inverters alone."""
    found = [(net, inverted)]
    if depth > 4:
        return found
    for instance, pin in netlist.sinks.get(net, []):
        master, connections = netlist.cells[instance]
        outputs = [output for output in library.outputs(master) if output in connections]
        if len(outputs) != 1 or len(connections) != 2 or not library.combinational(master):
            continue
        function = library.functions[master][outputs[0]].replace(" ", "").replace("(", "").replace(")", "")
        if function == pin:
            polarity = inverted
        elif function == f"!{pin}":
            polarity = not inverted
        else:
            continue
        found += source_candidates(netlist, library, netlist.resolve(connections[outputs[0]]), polarity, depth + 1)
    return found


# ------------------------------------------------------------------------------
# Patch logic
# ------------------------------------------------------------------------------

def patch_logic(bits, inverted):
    """Saturating increment of the source, in the polarity that each net needs.
    A bit in inverted comes as its complement (signal n), the others true (c)."""
    gates = []

    def gate(function, inputs, output):
        gates.append({"name": output, "function": function, "inputs": inputs})
        return output

    def true_of(bit):
        return gate("INV", [f"n{bit}"], f"ct{bit}") if bit in inverted else f"c{bit}"

    def complement_of(bit):
        return f"n{bit}" if bit in inverted else gate("INV", [f"c{bit}"], f"cb{bit}")

    def literal(bit):
        return f"n{bit}" if bit in inverted else f"c{bit}"

    # Carry chain of alternating NAND and NOR, so that carry k of bit i
    # comes true (k) or inverted (kb) without an inverter of its own.
    carry = {1: (true_of(0), False)}
    for bit in range(2, WIDTH + 1):
        previous, carry_inverted = carry[bit - 1]
        if not carry_inverted:
            carry[bit] = (gate("NAND", [previous, true_of(bit - 1)], f"kb{bit}"), True)
        else:
            carry[bit] = (gate("NOR", [previous, complement_of(bit - 1)], f"k{bit}"), False)
    full, full_inverted = carry[WIDTH]
    if full_inverted:
        full_bar = full
        full = gate("INV", [full_bar], "all")
    else:
        full_bar = gate("INV", [full], "allb")

    outputs = {}
    for entry in bits:
        bit = entry["bit"]
        inverted_load = entry["load"][1]
        if bit == 0:
            if not inverted_load:
                outputs[bit] = gate("NAND", [true_of(0), full_bar], "s0")
            else:
                outputs[bit] = gate("NOR", [complement_of(0), full], "sb0")
            continue
        carry_net, carry_inverted = carry[bit]
        # x = c ^ k and xb its complement, from either polarity of c and k
        flipped = carry_inverted != (bit in inverted)
        if not inverted_load:
            xb = gate("XOR" if flipped else "XNOR", [literal(bit), carry_net], f"xb{bit}")
            outputs[bit] = gate("NAND", [xb, full_bar], f"s{bit}")
        else:
            x = gate("XNOR" if flipped else "XOR", [literal(bit), carry_net], f"x{bit}")
            outputs[bit] = gate("NOR", [x, full], f"sb{bit}")
    return gates, outputs


def evaluate_logic(gates, sources_vectors, mask):
    values = dict(sources_vectors)
    for entry in gates:
        inputs = [values[name] for name in entry["inputs"]]
        function = entry["function"]
        if function == "NAND":
            value = ~(inputs[0] & inputs[1])
        elif function == "NOR":
            value = ~(inputs[0] | inputs[1])
        elif function == "INV":
            value = ~inputs[0]
        elif function == "XOR":
            value = inputs[0] ^ inputs[1]
        elif function == "XNOR":
            value = ~(inputs[0] ^ inputs[1])
        elif function == "BUF":
            value = inputs[0]
        values[entry["name"]] = value & mask
    return values


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

def spare_clusters(netlist, library, layout, prefix):
    clusters = {}
    stem = re.compile(re.escape(prefix) + r"(c\d+)_(\w+?)_(\d+)$")
    for name, (master, connections) in netlist.cells.items():
        match = stem.match(name)
        if not match or name not in layout.components:
            continue
        cluster = prefix + match.group(1)
        low, high = f"{cluster}_lo", f"{cluster}_hi"
        outputs = library.outputs(master)
        driving = [connections[pin] for pin in outputs if pin in connections and netlist.sinks.get(
            netlist.resolve(connections[pin]))]
        inputs = {pin: net for pin, net in connections.items() if pin not in outputs}
        free = not driving and all(net in (low, high) for net in inputs.values())
        _, x, y, orient = layout.components[name]
        clusters.setdefault(cluster, {"cells": [], "low": low, "high": high})
        clusters[cluster]["cells"].append({"name": name, "master": master.replace(HD, ""), "free": free,
                                           "x": x, "y": y, "orient": orient, "inputs": inputs})
    for cluster in clusters.values():
        cluster["x"] = sum(cell["x"] for cell in cluster["cells"]) / len(cluster["cells"])
        cluster["y"] = sum(cell["y"] for cell in cluster["cells"]) / len(cluster["cells"])
    return clusters


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def slice_of(name):
    """Bit slice of a patch gate: the gates that read bit n, and its output."""
    if name in ("all", "allb"):
        return WIDTH - 1
    number = int(re.sub(r"\D", "", name))
    # Carry n is made from bit n - 1, so it stands with that bit.
    if name.startswith("k"):
        return number - 1
    return number


def is_output(name):
    return re.fullmatch(r"sb?\d+", name) is not None


def take(cluster, function, strict=False):
    options = IMPLEMENTATIONS[function][:1] if strict else IMPLEMENTATIONS[function]
    for master, pins, ties in options:
        for cell in cluster["cells"]:
            if cell["free"] and cell["master"] == master:
                return cell, master, pins, ties
    return None


def claim(placed, entry, cluster_name, choice):
    cell, master, pins, ties = choice
    cell["free"] = False
    placed[entry["name"]] = {"cell": cell, "master": master, "pins": pins, "ties": ties,
                             "cluster": cluster_name, "gate": entry,
                             "substitute": master != IMPLEMENTATIONS[entry["function"]][0][0]}


def assign(gates, clusters, targets):
    """Bit slices, each whole in the free cluster nearest its hold mux. The
    gate that drives the hold mux takes no substitution, as its net is the
    slice's longest."""
    slices = {}
    for entry in gates:
        slices.setdefault(slice_of(entry["name"]), []).append(entry)
    placed = {}
    for number in sorted(slices):
        ranked = sorted(clusters, key=lambda name: distance(targets[number],
                                                            (clusters[name]["x"], clusters[name]["y"])))
        for cluster_name in ranked:
            trial = []
            for entry in sorted(slices[number], key=lambda entry: not is_output(entry["name"])):
                choice = take(clusters[cluster_name], entry["function"], is_output(entry["name"]))
                if choice is None:
                    break
                choice[0]["free"] = False
                trial.append((entry, choice))
            for _, choice in trial:
                choice[0]["free"] = True
            if len(trial) == len(slices[number]):
                for entry, choice in trial:
                    claim(placed, entry, cluster_name, choice)
                break
        else:
            raise SystemExit(f"eco_f_plan: no free cluster left for bit slice {number}")
    return placed


def spanning_length(places):
    """Rectilinear spanning tree of the places. Unlike the half perimeter,
    it grows with each sink of a net that spans several clusters."""
    if len(places) < 2:
        return 0
    reached = [places[0]]
    left = list(places[1:])
    total = 0
    while left:
        gap, index = min((min(distance(place, other) for other in reached), number)
                         for number, place in enumerate(left))
        total += gap
        reached.append(left.pop(index))
    return total


def routed_length(layout, net):
    """Wire length of a net in the DEF, in um."""
    _, chunks = eco_def.split_entry(layout.net_text(net))
    total = 0
    for chunk in chunks:
        statement = eco_def.parse_statement(chunk)
        if statement["via"] or statement["rect"]:
            continue
        points = statement["points"]
        total += sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0, _), (x1, y1, _) in zip(points, points[1:]))
    return total / layout.units


def tie_room(layout, lef, net, freed_pins):
    """Least free length, in um, that the wiring of a cut tie net leaves
    along any of its freed li1 pins, with met1 spacing kept."""
    header, chunks = eco_def.split_entry(layout.net_text(net))
    statements = [eco_def.parse_statement(chunk) for chunk in chunks]
    removed = [rect for instance, pin in freed_pins for rect in eco_def.pin_rects(layout, lef, instance, pin)]
    kept = [rect for instance, pin in eco_def.connections(header) if (instance, pin) not in set(freed_pins)
            for rect in eco_def.pin_rects(layout, lef, instance, pin)]
    result, _, left, _, _ = eco_def.cut(statements, removed, kept)
    if left:
        return 0.0
    reach = 70 + 140 + 85
    covers = []
    for statement in result:
        points = statement["points"]
        if statement["via"] and statement["via"].startswith(("L1M1", "M1M2")):
            x, y, _ = points[-1]
            covers.append((x - 150 - reach + 70, y - 150 - reach + 70, x + 150 + reach - 70, y + 150 + reach - 70))
        elif statement["layer"] == "met1" and not statement["via"] and not statement["rect"]:
            for (x0, y0, _), (x1, y1, _) in zip(points, points[1:]):
                covers.append((min(x0, x1) - reach, min(y0, y1) - reach, max(x0, x1) + reach, max(y0, y1) + reach))
    least = None
    for instance, pin in freed_pins:
        best = 0
        for layer, x0, y0, x1, y1 in eco_def.pin_rects(layout, lef, instance, pin):
            if layer != "li1":
                continue
            vertical = (y1 - y0) >= (x1 - x0)
            low, high = (y0, y1) if vertical else (x0, x1)
            blocked = []
            for cx0, cy0, cx1, cy1 in covers:
                if cx1 < x0 or cx0 > x1 or cy1 < y0 or cy0 > y1:
                    continue
                blocked.append((cy0, cy1) if vertical else (cx0, cx1))
            free, position = 0, low
            for start, end in sorted(blocked):
                free = max(free, min(start, high) - position)
                position = max(position, end)
            best = max(best, free, high - position)
        least = best if least is None else min(least, best)
    return (least or 0) / layout.units


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    args = parse_arguments()
    library = Library(args.liberty)
    netlist = Netlist(args.netlist)
    netlist.index(library)
    layout = Def(args.def_file)
    lef = Lef(args.lef)
    units = layout.units

    def pin_place(instance, pin):
        if instance not in layout.components:
            return virtual_places[instance]
        master, x, y, orient = layout.components[instance]
        return lef.pin_center(master, pin, x, y, orient, units)

    virtual_places = {}
    bits, source_nets, sources, flops = analyse(netlist, library, args.register, args.source)

    # Function that each flop must load
    if args.reference:
        reference = Netlist(args.reference)
        reference.index(library)
        new_functions = reference_function(bits, reference, library, args.register, args.source)
    else:
        new_functions = None

    def make_clusters():
        found = spare_clusters(netlist, library, layout, args.prefix)
        if not found:
            raise SystemExit(f"eco_f_plan: no spare cells named {args.prefix}* in the layout")
        for item in filter(None, args.extra.split(",")):
            master, count = item.split("=")
            for cluster_name, cluster in found.items():
                for number in range(int(count)):
                    name = f"{cluster_name}_{master}_extra{number}"
                    cluster["cells"].append({"name": name, "master": master, "free": True, "x": cluster["x"],
                                             "y": cluster["y"], "orient": "N", "inputs": {}, "virtual": True})
                    virtual_places[name] = (cluster["x"], cluster["y"])
        return found

    # Nets over 100 um are judged at the lower target, because their routes
    # strayed up to 1.3 times the estimate, and a NAND as a21oi_2 or
    # o21ai_2 on 90 to 120 um of wire then reached 0.52 to 0.61 ns within
    # its full reach. Shorter nets stayed under 0.36 ns.
    def reach_of(master, pin, length=None):
        short = length is not None and length <= args.long_net
        return library.reach(master, pin, args.input_slew, args.slew_limit if short else args.slew_target)

    # Copy of each bit beside its register, with the strongest driver in
    # the polarity that its carry gate takes: inverted for the NOR stages
    # (even bits), true for the others. Copies with met4 or met5 shapes are
    # left out, because a net that gains sinks is routed again.
    def register_source(bit):
        register_place = layout.components[sources[bit]][1:3]
        wanted = bit % 2 == 0 and bit > 0
        best = (source_nets[bit], False, -1.0)
        for net, polarity in source_candidates(netlist, library, source_nets[bit]):
            if polarity != wanted or net == source_nets[bit] or net not in layout.nets:
                continue
            if layout.layer_shapes(net, ("met4", "met5")):
                continue
            instance, pin = netlist.driver[net]
            if distance(layout.components[instance][1:3], register_place) > args.source_reach * units:
                continue
            strength = reach_of(netlist.cells[instance][0], pin)
            if strength > best[2]:
                best = (net, polarity, strength)
        return best[0], best[1]

    # A bit whose hold mux takes a plain copy of it (through buffers and
    # inverters alone) can read that net, which keeps its wiring up to the
    # hold mux and is joined there. Otherwise the bit comes from the copy
    # beside its register, directly or through a spare buf_4.
    joinable = {}
    for entry in bits:
        copies = dict(source_candidates(netlist, library, source_nets[entry["bit"]]))
        if entry["net"] in copies and len(entry["pins"]) == 1:
            joinable[entry["bit"]] = copies[entry["net"]]

    def sources_for(choices):
        inverted, names, joined, buffered = set(), {}, {}, set()
        for entry in bits:
            bit = entry["bit"]
            if choices[bit] == "join":
                polarity = joinable[bit]
                net = entry["net"]
                joined[net] = entry["pins"][0][:2]
            else:
                net, polarity = register_source(bit)
            signal = f"{'n' if polarity else 'c'}{bit}"
            if polarity:
                inverted.add(bit)
            names[signal] = net
            if choices[bit] == "buffered":
                buffered.add(signal)
        return inverted, names, joined, buffered

    # Trial mapping with every copy joined where it can be, which places the
    # slices, so that each bit's options can be judged by the places of the
    # gates that read it.
    leaving = {(instance, pin) for entry in bits for instance, pin, _ in entry["pins"]}
    targets = {entry["bit"]: pin_place(*entry["pins"][0][:2]) for entry in bits}
    first = {entry["bit"]: "join" if entry["bit"] in joinable else "register" for entry in bits}
    trial_gates, _ = patch_logic(bits, sources_for(first)[0])
    trial_clusters = make_clusters()
    trial_placed = assign(trial_gates, trial_clusters, targets)

    def readers(bit):
        found = []
        for entry in trial_gates:
            owner = trial_placed[entry["name"]]
            for number, name in enumerate(entry["inputs"]):
                if name in (f"c{bit}", f"n{bit}"):
                    pin = [p for p, index in owner["pins"].items() if index == number][0]
                    cell = owner["cell"]
                    found.append(((cell["x"], cell["y"]),
                                  library.capacitances.get((HD + owner["master"], pin), 0.005)))
        return found

    def wire_load(places, capacitance):
        length = spanning_length(places) / units * args.detour
        return length, length * args.wire_cap / 1000.0 + capacitance

    def kept_sinks(net):
        found = []
        for instance, pin in netlist.sinks.get(net, []):
            if (instance, pin) not in leaving and instance in layout.components:
                found.append((pin_place(instance, pin), library.capacitances.get((netlist.cells[instance][0], pin),
                                                                                 0.005)))
        return found

    def nearest_buffer(place):
        ranked = sorted(trial_clusters, key=lambda name: distance(place, (trial_clusters[name]["x"],
                                                                           trial_clusters[name]["y"])))
        for name in ranked:
            if take(trial_clusters[name], "BUF"):
                return (trial_clusters[name]["x"], trial_clusters[name]["y"])
        raise SystemExit("eco_f_plan: no free buf_4 left")

    buffer_pin = library.capacitances.get((HD + "buf_4", "A"), 0.005)
    options = {}
    for entry in bits:
        bit = entry["bit"]
        new = readers(bit)
        new_places = [place for place, _ in new]
        new_load = sum(capacitance for _, capacitance in new)
        judged = {}
        if bit in joinable:
            net = entry["net"]
            instance, pin = netlist.driver[net]
            kept = kept_sinks(net)
            stub, _ = wire_load([targets[bit]] + new_places, 0.0)
            length = routed_length(layout, net) + stub
            load = length * args.wire_cap / 1000.0 + new_load + sum(capacitance for _, capacitance in kept)
            judged["join"] = (load / reach_of(netlist.cells[instance][0], pin, length), length, load)
        net, _ = register_source(bit)
        if not layout.layer_shapes(net, ("met4", "met5")):
            instance, pin = netlist.driver[net]
            master = netlist.cells[instance][0]
            kept = kept_sinks(net)
            driver_place = pin_place(instance, pin)
            kept_places = [driver_place] + [place for place, _ in kept]
            kept_load = sum(capacitance for _, capacitance in kept)
            length, load = wire_load(kept_places + new_places, kept_load + new_load)
            judged["register"] = (load / reach_of(master, pin, length), length, load)
            place = nearest_buffer(driver_place)
            source_length, source_load = wire_load(kept_places + [place], kept_load + buffer_pin)
            buffer_length, buffer_load = wire_load([place] + new_places, new_load)
            ratio = max(source_load / reach_of(master, pin, source_length),
                        buffer_load / reach_of(HD + "buf_4", "X", buffer_length))
            judged["buffered"] = (ratio, source_length + buffer_length, max(source_load, buffer_load))
        if not judged:
            raise SystemExit(f"eco_f_plan: bit {bit} has neither a copy to join nor a register copy free of met4")
        options[bit] = judged
    choices = {bit: min(judged, key=lambda name: judged[name][0]) for bit, judged in options.items()}
    inverted, names, joined, buffered = sources_for(choices)
    gates, outputs = patch_logic(bits, inverted)

    # The patched cone must give the new function for every source value and
    # control assignment: the frontier net replaced by the patch output.
    faults = []
    for entry in bits:
        vectors = entry["vectors"]
        literals = {}
        for bit in range(WIDTH):
            value = vectors.values[source_nets[bit]]
            if bit in inverted:
                literals[f"n{bit}"] = ~value & vectors.mask
            else:
                literals[f"c{bit}"] = value
        logic = evaluate_logic(gates, literals, vectors.mask)
        values = dict(vectors.values)
        values["eco_f_patch"] = logic[outputs[entry["bit"]]]
        saved = {}
        for instance, pin, _ in entry["pins"]:
            master, connections = netlist.cells[instance]
            saved.setdefault(instance, netlist.cells[instance])
            netlist.cells[instance] = (master, dict(connections, **{pin: "eco_f_patch"}))
        patched = simulate(netlist, library, entry["gates"], values, vectors.mask)[entry["data"]]
        netlist.cells.update(saved)
        if new_functions is not None:
            expected = new_functions[entry["bit"]]
        else:
            expected = entry["old"]
            for block in entry["load"][0]:
                expected &= ~(((1 << VALUES) - 1) << (VALUES * block))
                expected |= increment_bit(entry["bit"]) << (VALUES * block)
        if patched != expected:
            faults.append(entry["flop"])
    if faults:
        raise SystemExit(f"eco_f_plan: the patched cones of {', '.join(faults)} differ from the new function")

    clusters = make_clusters()
    # Each bit slice goes to the cluster nearest the hold mux that it feeds.
    placed = assign(gates, clusters, targets)

    # Nets of the patch: driver and sinks by place
    def net_pins(signal):
        """Driver and sinks of a patch signal: kind, instance, pin, place, handle."""
        pins = []
        if signal in names:
            net = names[signal]
            driver = netlist.driver[net]
            pins.append(("driver", driver[0], driver[1], pin_place(*driver), None))
            leaving = {(instance, pin) for entry in bits for instance, pin, _ in entry["pins"]}
            for instance, pin in netlist.sinks.get(net, []):
                if (instance, pin) not in leaving and instance in layout.components:
                    pins.append(("sink", instance, pin, pin_place(instance, pin), None))
        else:
            owner = placed[signal]
            pin = OUTPUT_PIN[owner["master"]]
            pins.append(("driver", owner["cell"]["name"], pin, pin_place(owner["cell"]["name"], pin), None))
        for entry in gates:
            for number, name in enumerate(entry["inputs"]):
                if name == signal:
                    owner = placed[entry["name"]]
                    pin = [p for p, index in owner["pins"].items() if index == number][0]
                    pins.append(("sink", owner["cell"]["name"], pin, pin_place(owner["cell"]["name"], pin),
                                 ("gate", entry, number)))
        for entry in bits:
            if outputs[entry["bit"]] == signal:
                for instance, pin, _ in entry["pins"]:
                    pins.append(("sink", instance, pin, pin_place(instance, pin), ("bit", entry["bit"])))
        return pins

    def estimate(pins, master_pin):
        length = spanning_length([pin[3] for pin in pins]) / units * args.detour
        load = length * args.wire_cap / 1000.0
        for kind, instance, pin, *_ in pins:
            if kind == "sink":
                master = netlist.cells[instance][0] if instance in netlist.cells else None
                load += library.capacitances.get((master, pin), 0.005)
        reach = reach_of(*master_pin, length) if master_pin else None
        return length, load, reach

    # Long nets go through the spare buf_4 nearest a given place.
    def add_buffer(signal, name, place):
        ranked = sorted(clusters, key=lambda cluster: distance(place, (clusters[cluster]["x"], clusters[cluster]["y"])))
        entry = {"name": name, "function": "BUF", "inputs": [signal]}
        for cluster_name in ranked:
            choice = take(clusters[cluster_name], "BUF")
            if choice:
                claim(placed, entry, cluster_name, choice)
                gates.append(entry)
                return
        raise SystemExit(f"eco_f_plan: no free buf_4 left for {signal}")

    def move(handle, name):
        if handle[0] == "gate":
            handle[1]["inputs"][handle[2]] = name
        else:
            outputs[handle[1]] = name

    def master_pin(signal):
        if signal in names:
            instance, pin = netlist.driver[names[signal]]
            return (netlist.cells[instance][0], pin)
        owner = placed[signal]
        return (HD + owner["master"], OUTPUT_PIN[owner["master"]])

    def centroid(points):
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    buffers = []

    def insert(signal, moved, place):
        name = f"buffer{len(buffers)}"
        add_buffer(signal, name, place)
        for pin in moved:
            move(pin[4], name)
        buffers.append((signal, name))
        return name

    # Within a cluster, the other gates of one function take its spares
    # strongest first by load, so that a substitution (a NAND as a21oi_2)
    # drives a short net and the nand2_2 the long one.
    def rebalance():
        groups = {}
        for entry in gates:
            if is_output(entry["name"]):
                continue
            owner = placed[entry["name"]]
            groups.setdefault((owner["cluster"], entry["function"]), []).append(entry["name"])
        for names_in_group in groups.values():
            if len(names_in_group) < 2:
                continue
            loads = {name: estimate(net_pins(name), master_pin(name))[1] for name in names_in_group}
            spares = [{key: placed[name][key] for key in ("cell", "master", "pins", "ties", "substitute")}
                      for name in names_in_group]
            spares.sort(key=lambda spare: -reach_of(HD + spare["master"], OUTPUT_PIN[spare["master"]]))
            for name, spare in zip(sorted(names_in_group, key=lambda name: -loads[name]), spares):
                placed[name].update(spare)

    rebalance()

    # Nets over their driver's reach: a gate takes the free buffer that
    # leaves both nets lowest against reach, and a buffer's sinks are split
    # in two halves with a buffer at the centre of each, or take a repeater
    # halfway where they stand together. The new nets are judged again in
    # the next pass. Gates are relieved before the register copies take
    # their buffers, so that a gate is not left with a distant one.
    def relieve(signals):
        changed = False
        for signal in signals:
            pins = net_pins(signal)
            length, load, reach = estimate(pins, master_pin(signal))
            sinks = [pin for pin in pins if pin[0] == "sink" and pin[4] is not None]
            if load <= reach or not sinks:
                continue
            groups = {placed[pin[4][1]["name"]]["cluster"] if pin[4][0] == "gate" else pin[1] for pin in sinks}
            buffered = signal in placed and placed[signal]["master"] == "buf_4"
            if not buffered:
                sink_load = sum(library.capacitances.get(
                    (netlist.cells[pin[1]][0] if pin[1] in netlist.cells else None, pin[2]), 0.005)
                    for pin in sinks)
                best = (load / reach, None)
                for cluster_name, cluster in clusters.items():
                    if not take(cluster, "BUF"):
                        continue
                    place = (cluster["x"], cluster["y"])
                    gate_length, gate_load = wire_load([pins[0][3], place], buffer_pin)
                    buffer_length, buffer_load = wire_load([place] + [pin[3] for pin in sinks], sink_load)
                    ratio = max(gate_load / reach_of(*master_pin(signal), gate_length),
                                buffer_load / reach_of(HD + "buf_4", "X", buffer_length))
                    if ratio < best[0]:
                        best = (ratio, place)
                if best[1] is None:
                    continue
                insert(signal, sinks, best[1])
            elif len(groups) > 1 and len(sinks) > 1:
                axis = 0 if max(pin[3][0] for pin in sinks) - min(pin[3][0] for pin in sinks) >= \
                    max(pin[3][1] for pin in sinks) - min(pin[3][1] for pin in sinks) else 1
                ordered = sorted(sinks, key=lambda pin: pin[3][axis])
                for half in (ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]):
                    insert(signal, half, centroid([pin[3] for pin in half]))
            else:
                # A repeater halfway to sinks that stand together
                middle = centroid([pins[0][3], centroid([pin[3] for pin in sinks])])
                insert(signal, sinks, middle)
            changed = True
        return changed

    for _ in range(6):
        if not relieve([entry["name"] for entry in gates]):
            break

    # Register copies judged better buffered drive their patch sinks through
    # a buffer beside them. Registers and free buffers are paired nearest
    # first, so that no register is left with a distant buffer.
    needing = {}
    for signal in sorted(buffered, key=lambda name: int(name[1:])):
        pins = net_pins(signal)
        sinks = [pin for pin in pins if pin[0] == "sink" and pin[4] is not None]
        if sinks:
            needing[signal] = (pins[0][3], sinks)
    pairs = sorted((distance(place, (cluster["x"], cluster["y"])), signal, cluster_name)
                   for signal, (place, _) in needing.items() for cluster_name, cluster in clusters.items())
    for _, signal, cluster_name in pairs:
        if signal in needing and take(clusters[cluster_name], "BUF"):
            place, sinks = needing.pop(signal)
            insert(signal, sinks, (clusters[cluster_name]["x"], clusters[cluster_name]["y"]))

    for _ in range(6):
        if not relieve([entry["name"] for entry in gates]):
            break

    # A joined net keeps its wiring in derivative E and gains the stub from
    # its hold mux to the new sinks.
    def joined_estimate(signal):
        net = names[signal]
        pins = net_pins(signal)
        hold = pin_place(*joined[net])
        new_places = [pin[3] for pin in pins if pin[0] == "sink" and pin[4] is not None]
        stub, _ = wire_load([hold] + new_places, 0.0)
        length = routed_length(layout, net) + stub
        load = length * args.wire_cap / 1000.0
        for kind, instance, pin, *_ in pins:
            if kind == "sink":
                master = netlist.cells[instance][0] if instance in netlist.cells else None
                load += library.capacitances.get((master, pin), 0.005)
        return length, load, reach_of(*master_pin(signal), length)

    # Every patch net against its driver's reach, the source registers with
    # their own load
    over_reach = []
    for signal in sorted(names, key=lambda name: int(name[1:])) + [entry["name"] for entry in gates]:
        if names.get(signal) in joined:
            length, load, reach = joined_estimate(signal)
        else:
            length, load, reach = estimate(net_pins(signal), master_pin(signal))
        if load > reach:
            over_reach.append((signal, load, reach))

    # ------------------------------------------------------------------------------
    # Plan and record
    # ------------------------------------------------------------------------------

    def net_name(signal):
        return names.get(signal, f"eco_f_{signal}")

    connections = []
    released = []
    for entry in gates:
        owner = placed[entry["name"]]
        cell = owner["cell"]
        for pin, index in owner["pins"].items():
            connections.append((cell["name"], pin, net_name(entry["inputs"][index])))
            released.append((cell["name"], pin, cell["inputs"].get(pin, clusters[owner["cluster"]]["low"])))
        for pin, tie in owner["ties"].items():
            tie_net = clusters[owner["cluster"]]["high" if tie == "hi" else "low"]
            connections.append((cell["name"], pin, tie_net))
            released.append((cell["name"], pin, cell["inputs"].get(pin, clusters[owner["cluster"]]["low"])))
        connections.append((cell["name"], OUTPUT_PIN[owner["master"]], net_name(entry["name"])))
    rewires = []
    for entry in bits:
        for instance, pin, net in entry["pins"]:
            rewires.append((instance, pin, net, net_name(outputs[entry["bit"]])))

    new_nets = sorted({net_name(entry["name"]) for entry in gates})
    # A tie net that only loses pins is cut at the pin end like the copy's
    # nets, unless its wiring left over the freed pin leaves no room for a
    # contact, in which case it is routed again. A tie net that gains a pin
    # is routed again.
    ties = {net for cluster in clusters.values() for net in (cluster["low"], cluster["high"])}
    freed = {}
    for instance, pin, net in released:
        freed.setdefault(net, []).append((instance, pin))
    tie_gaining = {net for _, _, net in connections if net in ties}
    tie_reasons = {}
    tie_cut = []
    for net in sorted(set(freed) | tie_gaining):
        if net in tie_gaining:
            tie_reasons[net] = "gains pins, rerouted"
            continue
        room = tie_room(layout, lef, net, freed[net])
        if room < args.contact_room:
            tie_reasons[net] = f"rerouted, its wiring leaves {room:.2f} um of a freed pin free"
        else:
            tie_reasons[net] = f"cut at the pin, {room:.2f} um of every freed pin free"
            tie_cut.append(net)

    gaining = sorted(({net for _, _, net in connections if net not in new_nets} | set(freed) | tie_gaining)
                     - set(tie_cut) - set(joined))
    losing = sorted(({net for _, _, net, _ in rewires} | set(tie_cut)) - set(gaining) - set(joined))
    joined_nets = sorted(joined)
    touched = sorted(set(gaining) | set(losing) | set(joined_nets))

    held_shapes = {net: layout.layer_shapes(net, ("met4", "met5")) for net in touched if net in layout.nets}
    blocked = [net for net in gaining if held_shapes.get(net)]

    with open(args.plan, "w") as plan:
        plan.write("# Stepping F patch on derivative E's spares, written by eco_f_plan.py\n")
        plan.write("set eco_new_nets {\n" + "".join(f"    {{{net}}}\n" for net in new_nets) + "}\n")
        plan.write("set eco_connections {\n" + "".join(f"    {{{{{a}}} {b} {{{c}}}}}\n"
                                                      for a, b, c in connections) + "}\n")
        plan.write("set eco_rewires {\n" + "".join(f"    {{{{{a}}} {b} {{{c}}} {{{d}}}}}\n"
                                                  for a, b, c, d in rewires) + "}\n")
        plan.write("set eco_rerouted {\n" + "".join(f"    {{{net}}}\n" for net in new_nets + gaining) + "}\n")
        plan.write("set eco_cut {\n" + "".join(f"    {{{net}}}\n" for net in losing) + "}\n")
        plan.write("set eco_joined {\n" + "".join(f"    {{{net}}}\n" for net in joined_nets) + "}\n")

    stem = os.path.splitext(args.plan)[0]
    with open(f"{stem}_rerouted.txt", "w") as handle:
        handle.write("".join(f"{net}\n" for net in new_nets + gaining))
    with open(f"{stem}_cut.txt", "w") as handle:
        handle.write("".join(f"{net}\n" for net in losing))
    with open(f"{stem}_joined.txt", "w") as handle:
        handle.write("".join(f"{net} {joined[net][0]} {joined[net][1]}\n" for net in joined_nets))

    with open(args.record, "w") as record:
        source = f"reference netlist {args.reference}" if args.reference else "the planned function (saturating increment)"
        record.write(f"function_source         {source}\n")
        record.write(f"flops                   {len(bits)}\n")
        record.write(f"patch_gates             {len(gates)}\n")
        record.write(f"buffers                 {len(buffers)}\n")
        record.write(f"clusters_used           {len({owner['cluster'] for owner in placed.values()})}\n")
        record.write(f"substitutions           {sum(owner['substitute'] for owner in placed.values())}\n")
        record.write(f"new_nets                {len(new_nets)}\n")
        record.write(f"nets_gaining_sinks      {len(gaining)}\n")
        record.write(f"nets_losing_sinks_only  {len(losing)}\n")
        record.write(f"nets_joined_at_mux      {len(joined_nets)}\n")
        record.write(f"tie_nets_cut            {len(tie_cut)}\n")
        record.write(f"tie_nets_rerouted       {len(tie_reasons) - len(tie_cut)}\n")
        record.write(f"gaining_with_met4_met5  {len(blocked)}\n")
        record.write(f"slew_target_ns          {args.slew_target:.2f} beyond {args.long_net:.0f} um, "
                     f"{args.slew_limit:.2f} within\n")
        record.write(f"bits_joined             {sum(choice == 'join' for choice in choices.values())}\n")
        record.write(f"bits_from_register      {sum(choice != 'join' for choice in choices.values())}\n")
        record.write(f"nets_over_reach         {len(over_reach)}\n")
        for signal, load, reach in over_reach:
            note = ", joined at its hold mux (load as in derivative E plus the stub)" \
                if names.get(signal) in joined else ""
            record.write(f"  over reach {signal}: {load * 1000:.1f} fF against {reach * 1000:.1f} fF{note}\n")
        record.write("\nOptions of each bit (estimated load over reach, wire um, load fF)\n")
        for bit, judged in sorted(options.items()):
            columns = "".join(f"  {name} {ratio:5.2f} {length:6.1f} {load * 1000:6.1f}"
                              for name, (ratio, length, load) in sorted(judged.items()))
            record.write(f"  bit {bit:>2}  {choices[bit]:<9}{columns}\n")
        record.write("\nSource of each bit (net, polarity)\n")
        for signal in sorted(names, key=lambda name: int(name[1:])):
            net = names[signal]
            join = ""
            if net in joined:
                instance, pin = joined[net]
                stub = max(distance(pin_place(instance, pin), place[3]) for place in net_pins(signal)
                           if place[4] is not None) / units
                join = f"  joined at {instance}/{pin}, stub {stub:.1f} um"
            record.write(f"  bit {int(signal[1:]):>2}  {net:<40} {'inverted' if signal[0] == 'n' else 'true':<9}{join}\n")
        record.write("\nFrontier of each flop (hold-mux pin, source net, polarity)\n")
        for entry in bits:
            pins = ", ".join(f"{instance}/{pin}" for instance, pin, _ in entry["pins"])
            record.write(f"  bit {entry['bit']:>2}  {pins:<28} {entry['net']:<36} "
                         f"{'inverted' if entry['load'][1] else 'true':<9} load when {', '.join(entry['controls'])} in "
                         f"{', '.join(format(block, '0' + str(len(entry['controls'])) + 'b')[::-1] for block in entry['load'][0])}\n")
        record.write("\nPatch gates\n")
        record.write(f"  {'gate':<12} {'function':<8} {'spare':<24} {'type':<8} {'x um':>9} {'y um':>9} "
                     f"{'net um':>7} {'load fF':>8} {'reach fF':>8}  substitution\n")
        for entry in gates:
            owner = placed[entry["name"]]
            pins = net_pins(entry["name"]) if entry["name"] not in dict(buffers) else net_pins(entry["name"])
            length, load, reach = estimate(pins, (HD + owner["master"], OUTPUT_PIN[owner["master"]]))
            note = ""
            if owner["substitute"]:
                ties = ", ".join(f"{pin} high" for pin in owner["ties"]) or "free inputs low"
                note = f"{entry['function']} as {owner['master']} ({ties})"
            record.write(f"  {entry['name']:<12} {entry['function']:<8} {owner['cell']['name']:<24} "
                         f"{owner['master']:<8} {owner['cell']['x'] / units:>9.2f} {owner['cell']['y'] / units:>9.2f} "
                         f"{length:>7.1f} {load * 1000:>8.1f} {reach * 1000:>8.1f}  {note}\n")
        record.write("\nmet4 and met5 shapes of the touched nets in derivative E\n")
        for net in touched:
            shapes = held_shapes.get(net, [])
            if net in tie_reasons:
                kind = f"tie net, {tie_reasons[net]}"
            elif net in joined:
                kind = "loses its hold mux, joined there"
            else:
                kind = "gains sinks, rerouted" if net in gaining else "loses sinks, cut at the pin"
            record.write(f"  {net:<40} {kind:<58} {len(shapes)} shapes\n")
            for shape in shapes:
                record.write(f"      {shape}\n")

    print(f"eco_f_plan: {len(gates)} patch gates ({len(buffers)} buffers) in "
          f"{len({owner['cluster'] for owner in placed.values()})} clusters, {len(new_nets)} new nets,"
          f" {len(gaining)} nets gain sinks, {len(losing)} only lose sinks, {len(joined_nets)} joined at a hold mux")
    if blocked:
        print(f"eco_f_plan: FAIL, nets that gain sinks have met4 or met5 shapes: {', '.join(blocked)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
