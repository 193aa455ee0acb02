# ==============================================================================
# layout_db.py : DEF components, net wiring and LEF pin places
# ==============================================================================

import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")


def unescape(name):
    return name.replace("\\", "")


class Def:
    """Sections of a DEF file, with the NETS section split by net."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.units = 1000
        self.components = {}
        self.nets = {}
        self.net_order = []
        section = None
        current = None
        for number, line in enumerate(self.lines):
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                section = "components"
                self.components_start = number
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                self.nets_start = number
                continue
            if line.startswith("END NETS"):
                self.nets_end = number
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    self.components[unescape(name)] = (master, int(x), int(y), orient)
            elif section == "nets":
                match = NET_START.match(line)
                if match:
                    current = unescape(match.group(1))
                    self.nets[current] = [number, number]
                    self.net_order.append(current)
                elif current is not None:
                    self.nets[current][1] = number

    def net_text(self, name):
        first, last = self.nets[name]
        return "\n".join(self.lines[first:last + 1])

    def layer_shapes(self, name, layers):
        """Wire paths and vias of a net that touch the given layers."""
        found = []
        for statement in re.split(r"(?=\b(?:ROUTED|NEW)\b)", self.net_text(name)):
            match = re.match(r"(ROUTED|NEW)\s+(\w+)(.*)", statement, re.S)
            if not match:
                continue
            layer, rest = match.group(2), match.group(3)
            vias = re.findall(r"\)\s*(\w+)", rest)
            touched = layer in layers or any(via_layers(via) & set(layers) for via in vias)
            if touched:
                found.append(f"{layer}{' '.join(rest.split())[:160]}")
        return found


def via_layers(via):
    """Metal layers that a generated via of the routing joins."""
    names = {"L1M1": {"li1", "met1"}, "M1M2": {"met1", "met2"}, "M2M3": {"met2", "met3"},
             "M3M4": {"met3", "met4"}, "M4M5": {"met4", "met5"}}
    for prefix, layers in names.items():
        if via.startswith(prefix):
            return layers
    return set()


# ------------------------------------------------------------------------------
# LEF pin places
# ------------------------------------------------------------------------------

class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            for macro in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
                name, body = macro.group(1), macro.group(2)
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                if size:
                    self.sizes[name] = (float(size.group(1)), float(size.group(2)))
                pins = {}
                for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
                    rects = []
                    layer = None
                    for line in pin.group(2).split("\n"):
                        words = line.split()
                        if words[:1] == ["LAYER"]:
                            layer = words[1]
                        elif words[:1] == ["RECT"] and layer in ("li1", "met1", "met2", "met3", "met4"):
                            rects.append((layer, *[float(value) for value in words[1:5]]))
                    if rects:
                        pins[pin.group(1)] = rects
                self.pins[name] = pins

    def pin_rects(self, master, pin, x, y, orient, units):
        """Pin rectangles in DEF units for a placed cell."""
        width, height = self.sizes[master]
        placed = []
        for layer, x0, y0, x1, y1 in self.pins[master][pin]:
            corners = []
            for px, py in ((x0, y0), (x1, y1)):
                if orient == "N":
                    tx, ty = px, py
                elif orient == "FS":
                    tx, ty = px, height - py
                elif orient == "S":
                    tx, ty = width - px, height - py
                elif orient == "FN":
                    tx, ty = width - px, py
                else:
                    raise ValueError(f"orientation {orient} not handled")
                corners.append((x + round(tx * units), y + round(ty * units)))
            (ax, ay), (bx, by) = corners
            placed.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
        return placed

    def pin_center(self, master, pin, x, y, orient, units):
        rects = self.pin_rects(master, pin, x, y, orient, units)
        layer, x0, y0, x1, y1 = max(rects, key=lambda rect: (rect[3] - rect[1]) * (rect[4] - rect[2]))
        return ((x0 + x1) / 2, (y0 + y1) / 2)
