#!/usr/bin/env python3
# ==============================================================================
# eco_def.py : held wiring, pin-end cuts and route splicing
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_db import Def, Lef, unescape  # noqa: E402

WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
TOKEN = re.compile(r"\(|\)|[^\s()]+")
MET3_STUB = 1000
OPENING = 3000


# ------------------------------------------------------------------------------
# Net entries
# ------------------------------------------------------------------------------

def split_entry(text):
    """Header (name, connections, properties) and routing statements of a net."""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return text.rstrip().rstrip(";").rstrip(), []
    header = text[:match.start()].rstrip()
    body = text[match.end():].rstrip().rstrip(";")
    return header, [chunk for chunk in re.split(r"\bNEW\b", body) if chunk.strip()]


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layers
    return None


def parse_statement(chunk):
    """One routing statement: layer, flags and its points, via or patch."""
    tokens = TOKEN.findall(chunk)
    layer = tokens[0]
    statement = {"layer": layer, "flags": [], "points": [], "via": None, "rect": None}
    index = 1
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            previous = (x, y)
            statement["points"].append((x, y, extension))
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            statement["rect"] = tuple(int(value) for value in tokens[index + 2:close])
            index = close + 1
        elif token in ("TAPER", "VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
            if token == "VIRTUAL":
                raise ValueError("virtual wiring is not handled")
            count = 1 if token == "TAPER" else 2
            statement["flags"].append(" ".join(tokens[index:index + count]))
            index += count
        else:
            statement["via"] = token
            index += 1
    if (statement["via"] or statement["rect"]) and len(statement["points"]) != 1:
        raise ValueError(f"a via or patch after a path is not handled: {chunk.strip()}")
    return statement


def statement_text(statement):
    parts = [statement["layer"]] + statement["flags"]
    for x, y, extension in statement["points"]:
        parts.append(f"( {x} {y}{'' if extension is None else ' ' + str(extension)} )")
    if statement["via"]:
        parts.append(statement["via"])
    if statement["rect"]:
        parts.append("RECT ( {} {} {} {} )".format(*statement["rect"]))
    return " ".join(parts)


def routing_text(header, statements):
    if not statements:
        return header + " ;"
    lines = [header, "      + ROUTED " + statement_text(statements[0])]
    lines += ["      NEW " + statement_text(statement) for statement in statements[1:]]
    return "\n".join(lines) + " ;"


def connections(header):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)


# ------------------------------------------------------------------------------
# Pin-end cut
# ------------------------------------------------------------------------------

def inside(point, rects, layer):
    x, y = point
    return any(rect_layer == layer and x0 <= x <= x1 and y0 <= y <= y1 for rect_layer, x0, y0, x1, y1 in rects)


def cut(statements, removed, kept, join=False):
    """Statements left after the branches that end on the removed pin shapes
    are taken back to the nearest junction or kept pin, or, to join new
    sinks there, only the vias onto the removed pins."""
    pieces = []
    for number, statement in enumerate(statements):
        points = statement["points"]
        layer = statement["layer"]
        if statement["via"]:
            bottom, top = via_layers(statement["via"])
            x, y, _ = points[-1]
            pieces.append((number, (bottom, x, y), (top, x, y)))
        elif statement["rect"]:
            x, y, _ = points[-1]
            pieces.append((number, (layer, x, y), None))
        else:
            for (x0, y0, _), (x1, y1, _) in zip(points, points[1:]):
                pieces.append((number, (layer, x0, y0), (layer, x1, y1)))

    # Nodes, with segments split where another node lies on them
    nodes = set()
    for _, a, b in pieces:
        nodes.add(a)
        if b:
            nodes.add(b)
    edges = []
    for number, a, b in pieces:
        if b is None or a[0] != b[0]:
            edges.append((number, a, b))
            continue
        layer = a[0]
        on = [node for node in nodes if node[0] == layer and node not in (a, b)
              and min(a[1], b[1]) <= node[1] <= max(a[1], b[1]) and min(a[2], b[2]) <= node[2] <= max(a[2], b[2])
              and (a[1] == b[1] == node[1] or a[2] == b[2] == node[2])]
        chain = sorted([a, b] + on, key=lambda node: (node[1], node[2]))
        for first, second in zip(chain, chain[1:]):
            edges.append((number, first, second))

    adjacency = {}
    for index, (_, a, b) in enumerate(edges):
        adjacency.setdefault(a, set()).add(index)
        if b:
            adjacency.setdefault(b, set()).add(index)

    def held(index):
        _, a, b = edges[index]
        return b is not None and bool({a[0], b[0]} & {"met4", "met5"})

    def live(node):
        return [index for index in adjacency[node] if index not in dead]

    dead = set()
    trimmed = {}
    joins = []
    left_over = []
    starts = [node for node in adjacency if inside(node[1:], removed, node[0])]
    for start in starts:
        if join:
            # The wiring stays down to met2, and its met1 and met2 within
            # OPENING of the old pin go, so that the pin's new net can reach
            # it. The new sinks join where the kept wiring now ends.
            current = start
            while True:
                onward = live(current)
                near = abs(current[1] - start[1]) + abs(current[2] - start[2]) < OPENING
                if current != start and (len(onward) > 1 or inside(current[1:], kept, current[0])
                                         or (current[0] not in ("li1", "met1") and not near)
                                         or current[0] in ("met3", "met4", "met5")):
                    break
                wires = [index for index in onward if edges[index][2] is not None]
                dead.update(index for index in onward if edges[index][2] is None)
                if len(wires) != 1:
                    break
                index = wires[0]
                a, b = edges[index][1], edges[index][2]
                dead.add(index)
                current = b if a == current else a
            joins.append(current)
            continue

        # The whole branch back to the junction or a kept pin is followed,
        # through held met4 jumpers, which stay as drawn.
        path = []
        current = start
        previous = None
        while True:
            onward = [index for index in live(current) if index != previous and index not in path]
            if current != start and (len(onward) > 1 or inside(current[1:], kept, current[0])):
                break
            wires = [index for index in onward if edges[index][2] is not None]
            path += [index for index in onward if edges[index][2] is None]
            if len(wires) != 1:
                break
            index = wires[0]
            path.append(index)
            a, b = edges[index][1], edges[index][2]
            previous = index
            current = b if a == current else a
        # Up to the first held met4 jumper the branch goes. The jumper and
        # the wiring from it back to the junction stay, since the jumper
        # would otherwise be left floating, and a via3 keeps a short piece
        # of its met3 wire, because its pad alone is under the minimum area.
        first = next((number for number, index in enumerate(path) if held(index)), len(path))
        for index in path[:first]:
            dead.add(index)
        if first < len(path):
            _, a, b = edges[path[first]]
            node = a if a[0] == "met3" else b
            for other in path[:first]:
                _, c, d = edges[other]
                if d is not None and c[0] == d[0] == "met3" and node in (c, d):
                    far = d if c == node else c
                    length = abs(far[1] - node[1]) + abs(far[2] - node[2])
                    step = min(length, MET3_STUB)
                    end = (node[1] + (far[1] - node[1]) * step // max(length, 1),
                           node[2] + (far[2] - node[2]) * step // max(length, 1))
                    trimmed[other] = (node, ("met3", end[0], end[1]))
            kept_pieces = [index for index in path[first:] if not held(index) and edges[index][2] is not None]
            left_over.append(f"met4 jumper at ({a[1]} {a[2]}) and {len(kept_pieces)} pieces of met1 to met3"
                             f" back to the junction kept, as the jumper would float")

    # A via left alone on a kept pin, with no wire above it, goes too.
    changed = True
    while changed:
        changed = False
        for index, (_, a, b) in enumerate(edges):
            if index in dead or b is None or a[0] == b[0] or "met4" in (a[0], b[0]) or "met5" in (a[0], b[0]):
                continue
            upper = b if a[0] == "li1" or (a[0], b[0]) in (("met1", "met2"), ("met2", "met3")) else a
            others = [other for other in adjacency[upper] if other != index and other not in dead]
            if not others and inside(a[1:], kept, a[0]) | inside(b[1:], kept, b[0]):
                dead.add(index)
                changed = True

    # Rebuild: whole statements whose every piece survives, and the surviving
    # pieces of the others as single segments
    surviving = {}
    for index, (number, a, b) in enumerate(edges):
        surviving.setdefault(number, []).append((index not in dead, a, b))
    result = []
    for number, statement in enumerate(statements):
        parts = surviving.get(number, [])
        if all(alive for alive, _, _ in parts):
            result.append(statement)
            continue
        if statement["via"] or statement["rect"]:
            continue
        for alive, a, b in parts:
            if alive:
                result.append({"layer": statement["layer"], "flags": statement["flags"], "via": None, "rect": None,
                               "points": [(a[1], a[2], None), (b[1], b[2], None)]})
    for index, (a, b) in trimmed.items():
        result.append({"layer": "met3", "flags": [], "via": None, "rect": None,
                       "points": [(a[1], a[2], None), (b[1], b[2], None)]})
    remaining_on_removed = [node for node in adjacency if inside(node[1:], removed, node[0])
                            and any(index not in dead for index in adjacency[node])]
    return result, len(statements) - len(result), remaining_on_removed, joins, left_over


# ------------------------------------------------------------------------------
# Special wiring
# ------------------------------------------------------------------------------

def special_text(name, header, statements, pads_only=False):
    """A held net as a special net with the same shapes. With pads_only,
    a contact onto li1 is drawn as its met1 pad alone."""
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections(header))
    wires = []
    for statement in statements:
        layer = statement["layer"]
        points = statement["points"]
        if pads_only and statement["via"] and statement["via"].startswith("L1M1"):
            x, y, _ = points[-1]
            if statement["via"].endswith("_R"):
                wires.append(f"met1 240 ( {x} {y - 145} 0 ) ( {x} {y + 145} 0 )")
            else:
                wires.append(f"met1 240 ( {x - 145} {y} 0 ) ( {x + 145} {y} 0 )")
        elif statement["via"]:
            x, y, _ = points[-1]
            wires.append(f"{layer} 0 ( {x} {y} ) {statement['via']}")
        elif statement["rect"]:
            x, y, _ = points[-1]
            x0, y0, x1, y1 = statement["rect"]
            x0, x1, y0, y1 = x + x0, x + x1, y + y0, y + y1
            # A special wire's width must be even and its edges on the 5 nm
            # grid, so a patch of an odd width grows by 5 nm on one side. The
            # scratch layout only keeps the router away.
            if x1 - x0 >= y1 - y0:
                width = -(-(y1 - y0) // 10) * 10
                wires.append(f"{layer} {width} ( {x0} {y0 + width // 2} 0 ) ( {x1} {y0 + width // 2} 0 )")
            else:
                width = -(-(x1 - x0) // 10) * 10
                wires.append(f"{layer} {width} ( {x0 + width // 2} {y0} 0 ) ( {x0 + width // 2} {y1} 0 )")
        else:
            width = WIDTH[layer]
            for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
                e0 = width // 2 if e0 is None else e0
                e1 = width // 2 if e1 is None else e1
                wires.append(f"{layer} {width} ( {x0} {y0} {e0} ) ( {x1} {y1} {e1} )")
    if not wires:
        return f"    - {name} {pins} + USE SIGNAL ;"
    body = "\n      NEW ".join(wires)
    return f"    - {name} {pins} + USE SIGNAL\n      + ROUTED {body} ;"


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def replace_nets(layout, texts, drop=()):
    """The DEF's lines with some net entries replaced and others dropped."""
    lines = list(layout.lines)
    spans = sorted(((layout.nets[name][0], layout.nets[name][1], name) for name in set(texts) | set(drop)),
                   reverse=True)
    for first, last, name in spans:
        lines[first:last + 1] = [] if name in drop else [texts[name]]
    count = len(layout.nets) - len(drop)
    lines[layout.nets_start] = f"NETS {count} ;"
    return lines


def pin_rects(layout, lef, instance, pin):
    if instance == "PIN":
        return []
    master, x, y, orient = layout.components[unescape(instance)]
    return lef.pin_rects(master, pin, x, y, orient, layout.units)


def command_cut(args):
    start = Def(args.start)
    patched = Def(args.patched)
    lef = Lef(args.lef)
    joined = {line.split()[0] for line in read_list(args.joined)} if args.joined else set()
    texts = {}
    record = []
    join_points = []
    for name in read_list(args.nets) + sorted(joined):
        if name not in patched.nets:
            raise SystemExit(f"eco_def: net {name} is not in {args.patched}")
        before = set(connections(split_entry(start.net_text(name))[0]))
        header, chunks = split_entry(patched.net_text(name))
        after = set(connections(header))
        gone = before - after
        if after - before and name not in joined:
            raise SystemExit(f"eco_def: net {name} gains pins {sorted(after - before)}, so it cannot be cut")
        if not gone:
            raise SystemExit(f"eco_def: net {name} loses no pin")
        statements = [parse_statement(chunk) for chunk in chunks]
        removed = [rect for instance, pin in gone for rect in pin_rects(start, lef, instance, pin)]
        kept = [rect for instance, pin in after & before for rect in pin_rects(start, lef, instance, pin)]
        result, dropped, left, joins, left_over = cut(statements, removed, kept, join=name in joined)
        if left:
            raise SystemExit(f"eco_def: net {name} still reaches a removed pin at {left[:3]}")
        held = [s for s in statements if s["layer"] in ("met4", "met5") or (s["via"] or "").startswith(("M3M4", "M4M5"))]
        held_after = [s for s in result if s["layer"] in ("met4", "met5") or (s["via"] or "").startswith(("M3M4", "M4M5"))]
        if len(held) != len(held_after):
            raise SystemExit(f"eco_def: the cut of {name} would remove met4 or via4 shapes")
        if name in joined:
            if len(joins) != 1:
                raise SystemExit(f"eco_def: net {name} opens at {len(joins)} places, expected one")
            layer, x, y = joins[0]
            join_points.append(f"{name} {layer} {x} {y}")
        texts[name] = routing_text(header, result)
        kind = "joined at the via top" if name in joined else "cut"
        record.append(f"{name:<40} {len(gone)} pins {kind}, {dropped} of {len(statements)} routing statements removed"
                      f" ({', '.join(sorted(f'{instance}/{pin}' for instance, pin in gone))})")
        record += [f"    left: {item}" for item in left_over]
    with open(args.output, "w") as handle:
        handle.write("\n".join(replace_nets(patched, texts)) + "\n")
    with open(args.record, "w") as handle:
        handle.write("\n".join(record) + "\n")
    if args.join_points:
        with open(args.join_points, "w") as handle:
            handle.write("".join(f"{line}\n" for line in join_points))
    print(f"eco_def: {len(texts) - len(joined)} nets cut at their removed pins, {len(joined)} opened for joining")
    return 0


def command_scratch(args):
    layout = Def(args.cut)
    rerouted = set(read_list(args.nets))
    missing = rerouted - set(layout.nets)
    if missing:
        raise SystemExit(f"eco_def: nets to route not in the DEF: {sorted(missing)[:5]}")

    # Window round the rerouted nets' pins
    lef = Lef(args.lef)
    xs, ys = [], []
    joined_names = [line.split()[0] for line in read_list(args.join_points)] if args.join_points else []
    for name in sorted(rerouted) + joined_names:
        for instance, pin in connections(split_entry(layout.net_text(name))[0]):
            for _, x0, y0, x1, y1 in pin_rects(layout, lef, instance, pin):
                xs += [x0, x1]
                ys += [y0, y1]
    margin = int(args.margin * layout.units)
    window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    # A joined net keeps its wiring as special wiring of its own, and only
    # its new sinks are routed, to a pin placed where it was opened.
    start = Def(args.start) if args.start else None
    joins = {}
    for line in read_list(args.join_points) if args.join_points else []:
        name, layer, x, y = line.split()
        joins[name] = (layer, int(x), int(y))
    pins = []
    held = []
    drop = []
    texts = {}
    for name in layout.net_order:
        header, chunks = split_entry(layout.net_text(name))
        if name in rerouted:
            texts[name] = header + " ;"
            continue
        if name in joins:
            escaped = layout.lines[layout.nets[name][0]].split()[1]
            before = set(connections(split_entry(start.net_text(name))[0]))
            new = [pair for pair in connections(header) if pair not in before]
            layer, x, y = joins[name]
            half = WIDTH[layer] // 2
            pin_name = f"eco_join_{len(pins)}"
            pins.append(f"    - {pin_name} + NET {escaped} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + LAYER {layer} ( -{half} -{half} ) ( {half} {half} ) + PLACED ( {x} {y} ) N ;")
            texts[name] = f"    - {escaped} ( PIN {pin_name} ) " + " ".join(f"( {a} {b} )" for a, b in new) \
                + " + USE SIGNAL ;"
            # Its old pins are not on the scratch net, so its contacts onto
            # them would read as shorts.
            held.append(special_text(escaped, "", [parse_statement(chunk) for chunk in chunks], pads_only=True))
            continue
        statements = [parse_statement(chunk) for chunk in chunks]
        near = any(window[0] <= x <= window[2] and window[1] <= y <= window[3]
                   for statement in statements for x, y, _ in statement["points"])
        if near:
            held.append(special_text(layout.lines[layout.nets[name][0]].split()[1], header, statements))
        drop.append(name)

    lines = replace_nets(layout, texts, drop=drop)
    text = "\n".join(lines)
    special = re.search(r"^SPECIALNETS (\d+) ;", text, re.M)
    count = int(special.group(1)) + len(held)
    end = text.index("END SPECIALNETS")
    text = text[:special.start()] + f"SPECIALNETS {count} ;" + text[special.end():end] + "\n".join(held) + "\n" + text[end:]
    if pins:
        header = re.search(r"^PINS (\d+) ;", text, re.M)
        end = text.index("END PINS")
        text = text[:header.start()] + f"PINS {int(header.group(1)) + len(pins)} ;" + text[header.end():end] \
            + "\n".join(pins) + "\n" + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text + "\n")
    print(f"eco_def: {len(rerouted)} nets to route, {len(held)} held nets as special wiring in the window"
          f" ({window[0] / layout.units:.0f} {window[1] / layout.units:.0f} {window[2] / layout.units:.0f}"
          f" {window[3] / layout.units:.0f} um), {len(drop) - len(held)} nets left out")
    return 0


def command_splice(args):
    layout = Def(args.cut)
    routed = Def(args.routed)
    texts = {}
    joined = [line.split()[0] for line in read_list(args.join_points)] if args.join_points else []
    for name in read_list(args.nets) + joined:
        if name not in routed.nets:
            raise SystemExit(f"eco_def: {name} is not in the routed scratch DEF")
        header, chunks = split_entry(routed.net_text(name))
        if not chunks:
            raise SystemExit(f"eco_def: {name} has no wiring in the routed scratch DEF")
        original_header, kept = split_entry(layout.net_text(name))
        scratch_pins = [pair for pair in connections(header) if pair[0] != "PIN" or not pair[1].startswith("eco_join_")]
        if name in joined:
            if not set(scratch_pins) <= set(connections(original_header)) or len(scratch_pins) == len(connections(header)):
                raise SystemExit(f"eco_def: the joined net {name} has other pins in the routed scratch DEF")
        elif sorted(connections(original_header)) != sorted(connections(header)):
            raise SystemExit(f"eco_def: {name} has other pins in the routed scratch DEF")
        statements = [parse_statement(chunk) for chunk in chunks]
        if name in joined:
            statements = [parse_statement(chunk) for chunk in kept] + statements
        texts[name] = routing_text(original_header, statements)
    with open(args.output, "w") as handle:
        handle.write("\n".join(replace_nets(layout, texts)) + "\n")
    print(f"eco_def: wiring of {len(texts)} nets spliced into {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cut_parser = commands.add_parser("cut", help="cut nets that lose pins at the pin end")
    cut_parser.add_argument("--start", required=True, help="DEF before the edit")
    cut_parser.add_argument("--patched", required=True, help="DEF after the edit")
    cut_parser.add_argument("--nets", required=True, help="list of nets that only lose pins")
    cut_parser.add_argument("--lef", nargs="+", required=True)
    cut_parser.add_argument("--joined", help="list of nets whose new sinks join at the removed pin")
    cut_parser.add_argument("--join-points", help="where each joined net is opened")
    cut_parser.add_argument("--output", required=True)
    cut_parser.add_argument("--record", required=True)

    scratch_parser = commands.add_parser("scratch", help="held nets as special wiring round the nets to route")
    scratch_parser.add_argument("--cut", required=True)
    scratch_parser.add_argument("--nets", required=True, help="list of nets to route")
    scratch_parser.add_argument("--lef", nargs="+", required=True)
    scratch_parser.add_argument("--margin", type=float, default=60.0, help="um round the pins")
    scratch_parser.add_argument("--start", help="DEF before the edit, for the new sinks of joined nets")
    scratch_parser.add_argument("--join-points", help="joined nets and where each was opened")
    scratch_parser.add_argument("--output", required=True)

    splice_parser = commands.add_parser("splice", help="routed nets into the cut DEF")
    splice_parser.add_argument("--cut", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--join-points", help="joined nets, whose kept wiring gains the routed stub")
    splice_parser.add_argument("--output", required=True)

    args = parser.parse_args()
    return {"cut": command_cut, "scratch": command_scratch, "splice": command_splice}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
