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


def cut(statements, removed, kept):
    """Statements left after the branches that end on the removed pin shapes
    are taken back to the nearest junction or kept pin."""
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

    dead = set()
    starts = [node for node in adjacency if inside(node[1:], removed, node[0])]
    for start in starts:
        current = start
        while current == start or not inside(current[1:], kept, current[0]):
            live = [index for index in adjacency[current] if index not in dead and edges[index][2] is not None]
            patches = [index for index in adjacency[current] if index not in dead and edges[index][2] is None]
            if len(live) > 1:
                break
            # The cut stays on met1 to met3: a met4 wire or a via with a met4
            # pad ends it, so that met4, via4 and met5 keep their shapes.
            if live and ("met4" in (edges[live[0]][1][0], edges[live[0]][2][0])
                         or "met5" in (edges[live[0]][1][0], edges[live[0]][2][0])):
                break
            if not live:
                dead.update(patches)
                break
            a, b = edges[live[0]][1], edges[live[0]][2]
            following = b if a == current else a
            if inside(following[1:], kept, following[0]):
                break
            # A via pad left alone breaks the minimum area, so the wire that
            # leads to a held met4 via stays.
            if any(edges[index][2] is not None and "met4" in (edges[index][1][0], edges[index][2][0])
                   for index in adjacency[following] if index not in dead):
                break
            dead.update(patches)
            dead.add(live[0])
            current = following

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
    remaining_on_removed = [node for node in adjacency if inside(node[1:], removed, node[0])
                            and any(index not in dead for index in adjacency[node])]
    return result, len(statements) - len(result), remaining_on_removed


# ------------------------------------------------------------------------------
# Special wiring
# ------------------------------------------------------------------------------

def special_text(name, header, statements):
    """A held net as a special net with the same shapes."""
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections(header))
    wires = []
    for statement in statements:
        layer = statement["layer"]
        points = statement["points"]
        if statement["via"]:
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
    texts = {}
    record = []
    for name in read_list(args.nets):
        if name not in patched.nets:
            raise SystemExit(f"eco_def: net {name} is not in {args.patched}")
        before = set(connections(split_entry(start.net_text(name))[0]))
        header, chunks = split_entry(patched.net_text(name))
        after = set(connections(header))
        gone = before - after
        if after - before:
            raise SystemExit(f"eco_def: net {name} gains pins {sorted(after - before)}, so it cannot be cut")
        if not gone:
            raise SystemExit(f"eco_def: net {name} loses no pin")
        statements = [parse_statement(chunk) for chunk in chunks]
        removed = [rect for instance, pin in gone for rect in pin_rects(start, lef, instance, pin)]
        kept = [rect for instance, pin in after for rect in pin_rects(start, lef, instance, pin)]
        result, dropped, left = cut(statements, removed, kept)
        if left:
            raise SystemExit(f"eco_def: net {name} still reaches a removed pin at {left[:3]}")
        layers = sorted({statements[0]["layer"]} | {s["layer"] for s in statements})
        lost = sorted({s["layer"] for s in statements} - {s["layer"] for s in result})
        held = [s for s in statements if s["layer"] in ("met4", "met5") or (s["via"] or "").startswith(("M3M4", "M4M5"))]
        held_after = [s for s in result if s["layer"] in ("met4", "met5") or (s["via"] or "").startswith(("M3M4", "M4M5"))]
        if len(held) != len(held_after):
            raise SystemExit(f"eco_def: the cut of {name} would remove met4 or via4 shapes")
        texts[name] = routing_text(header, result)
        record.append(f"{name:<40} {len(gone)} pins cut, {dropped} of {len(statements)} routing statements removed"
                      f" ({', '.join(sorted(f'{instance}/{pin}' for instance, pin in gone))})")
    with open(args.output, "w") as handle:
        handle.write("\n".join(replace_nets(patched, texts)) + "\n")
    with open(args.record, "w") as handle:
        handle.write("\n".join(record) + "\n")
    print(f"eco_def: {len(texts)} nets cut at their removed pins")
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
    for name in rerouted:
        for instance, pin in connections(split_entry(layout.net_text(name))[0]):
            for _, x0, y0, x1, y1 in pin_rects(layout, lef, instance, pin):
                xs += [x0, x1]
                ys += [y0, y1]
    margin = int(args.margin * layout.units)
    window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    held = []
    drop = []
    texts = {}
    for name in layout.net_order:
        header, chunks = split_entry(layout.net_text(name))
        if name in rerouted:
            texts[name] = header + " ;"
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
    for name in read_list(args.nets):
        if name not in routed.nets:
            raise SystemExit(f"eco_def: {name} is not in the routed scratch DEF")
        header, chunks = split_entry(routed.net_text(name))
        if not chunks:
            raise SystemExit(f"eco_def: {name} has no wiring in the routed scratch DEF")
        original_header, _ = split_entry(layout.net_text(name))
        if sorted(connections(original_header)) != sorted(connections(header)):
            raise SystemExit(f"eco_def: {name} has other pins in the routed scratch DEF")
        statements = [parse_statement(chunk) for chunk in chunks]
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
    cut_parser.add_argument("--output", required=True)
    cut_parser.add_argument("--record", required=True)

    scratch_parser = commands.add_parser("scratch", help="held nets as special wiring round the nets to route")
    scratch_parser.add_argument("--cut", required=True)
    scratch_parser.add_argument("--nets", required=True, help="list of nets to route")
    scratch_parser.add_argument("--lef", nargs="+", required=True)
    scratch_parser.add_argument("--margin", type=float, default=60.0, help="um round the pins")
    scratch_parser.add_argument("--output", required=True)

    splice_parser = commands.add_parser("splice", help="routed nets into the cut DEF")
    splice_parser.add_argument("--cut", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--output", required=True)

    args = parser.parse_args()
    return {"cut": command_cut, "scratch": command_scratch, "splice": command_splice}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
