#!/usr/bin/env python3
# ==============================================================================
# fix_reset_arcs.py : reset pin arcs of a timing view from their bounds
# ==============================================================================

import math
import os
import re
import sys

GROUP = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
COMPLEX_START = re.compile(r"^(\w+)\s*\((.*),\s*\\$")
CONTINUED = re.compile(r"^(.*),\s*\\$")
CONTINUED_END = re.compile(r"^(.*)\)\s*;$")
COMMENT = re.compile(r"^/\*.*\*/$")
ROW = re.compile(r'^(\s*(?:values\s*\(\s*)?)"([^"]*)"(\s*(?:,\s*\\|\)\s*;))$')
NUMBER = re.compile(r"^\s*-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?\s*$")
EDGES = ("rise", "fall")


class ViewError(Exception):
    pass


def numbers(text, where):
    fields = text.split(",")
    if not all(NUMBER.match(field) for field in fields):
        raise ViewError(f"{where}: not a list of numbers: \"{text}\"")
    return [float(field) for field in fields]


def quoted_numbers(text, where):
    match = re.fullmatch(r'\s*"([^"]*)"\s*', text)
    if not match:
        raise ViewError(f"{where}: not one quoted list of numbers: {text}")
    return numbers(match.group(1), where)


def read_bounds(path):
    """Block share of the bound of each reset pin, in ns."""
    bounds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or not NUMBER.match(fields[1]):
                raise ViewError(f"{path}:{number}: not a line of pin, arc and end: {line.rstrip()}")
            if fields[0] in bounds:
                raise ViewError(f"{path}:{number}: pin {fields[0]} is listed twice")
            bounds[fields[0]] = float(fields[1])
    if not bounds:
        raise ViewError(f"{path}: no reset pin is listed")
    return bounds


def read_tables(path, bounds):
    """Block share of each reset pin's bound by edge, over input transition."""
    tables = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or fields[1] not in EDGES or not all(NUMBER.match(field) for field in fields[2:]):
                raise ViewError(f"{path}:{number}: not a line of pin, edge, transition and share: {line.rstrip()}")
            points = tables.setdefault(fields[0], {}).setdefault(fields[1], [])
            if points and float(fields[2]) <= points[-1][0]:
                raise ViewError(f"{path}:{number}: transitions of pin {fields[0]} {fields[1]} do not rise")
            points.append((float(fields[2]), float(fields[3])))
    if set(tables) != set(bounds):
        raise ViewError(f"{path}: pins {sorted(tables)} are not the reset pins {sorted(bounds)}")
    for name, edges in tables.items():
        for edge in EDGES:
            points = edges.get(edge, [])
            if len(points) < 2 or points[0][0] != 0.0:
                raise ViewError(f"{path}: pin {name} {edge} has no table from zero transition")
        worst = max(edges[edge][0][1] for edge in EDGES)
        if abs(worst - bounds[name]) > 2e-5:
            raise ViewError(f"{path}: pin {name} has {worst:.5f} ns at zero transition, its bound {bounds[name]:.5f} ns")
    return tables


def interpolate(points, slew, where):
    for (low, low_share), (high, high_share) in zip(points, points[1:]):
        if low <= slew <= high:
            return low_share + (slew - low) / (high - low) * (high_share - low_share)
    raise ViewError(f"{where}: transition {slew} lies outside the timed {points[0][0]} to {points[-1][0]} ns")


# ------------------------------------------------------------------------------
# View structure
# ------------------------------------------------------------------------------

def scan_view(lines, path, reset_pins):
    """Templates of the library and every group of each reset pin."""
    templates = {}
    pins = {name: [] for name in reset_pins}
    stack = []
    attribute = None
    for index, raw in enumerate(lines):
        where = f"{path}:{index + 1}"
        line = raw.strip()
        if attribute is not None:
            match = CONTINUED.match(line) or CONTINUED_END.match(line)
            if not match:
                raise ViewError(f"{where}: line not understood in {attribute[0]}: {line}")
            attribute[1].append((index, match.group(1)))
            if CONTINUED_END.match(line):
                record_attribute(stack, attribute[0], attribute[1])
                attribute = None
            continue
        if not line or COMMENT.match(line):
            continue
        if line == "}":
            if not stack:
                raise ViewError(f"{where}: closing brace outside every group")
            stack.pop()["end"] = index
            continue
        match = GROUP.match(line)
        if match:
            name, argument = match.group(1), match.group(2).strip().strip('"')
            group = {"name": name, "argument": argument, "start": index, "attributes": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            if name == "pin" and argument in pins:
                pins[argument].append(group)
            if name == "lu_table_template" and len(stack) == 1:
                templates[argument] = group
            stack.append(group)
            continue
        match = SIMPLE.match(line)
        if match:
            if stack:
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            continue
        match = COMPLEX.match(line)
        if match:
            record_attribute(stack, match.group(1), [(index, match.group(2))])
            continue
        match = COMPLEX_START.match(line)
        if match:
            attribute = (match.group(1), [(index, match.group(2))])
            continue
        raise ViewError(f"{where}: line not understood: {line}")
    if attribute is not None:
        raise ViewError(f"{path}: the file ends inside {attribute[0]}")
    if stack:
        raise ViewError(f"{path}: the file ends inside group {stack[-1]['name']}")
    return templates, pins


def record_attribute(stack, name, parts):
    if stack:
        stack[-1]["attributes"][name] = parts


# ------------------------------------------------------------------------------
# Reset arcs
# ------------------------------------------------------------------------------

def index_values(table, template, key, path):
    """An index of a table, its own or its template's."""
    for group in (table, template):
        if key in group["attributes"]:
            lines = group["attributes"][key]
            return quoted_numbers("".join(text for _, text in lines), f"{path}:{lines[0][0] + 1}")
    raise ViewError(f"{path}:{table['start'] + 1}: table has no {key}")


def setup_arc(pin, path):
    """The pin's one setup_rising arc and its constraint tables."""
    where = f"{path}:{pin['start'] + 1}"
    arcs = [group for group in pin["groups"]
            if group["name"] == "timing" and group["attributes"].get("timing_type") == "setup_rising"]
    if len(arcs) != 1:
        raise ViewError(f"{where}: pin {pin['argument']} has {len(arcs)} setup_rising arcs, not one")
    tables = [group for group in arcs[0]["groups"] if group["name"].endswith("_constraint")]
    return arcs[0], tables


def table_rows(pin, table, templates, path):
    """Transition index and rows of one constraint table."""
    where = f"{path}:{table['start'] + 1}"
    template = templates.get(table["argument"])
    if template is None:
        raise ViewError(f"{where}: table template {table['argument']} of pin {pin['argument']} is not defined")
    variables = (template["attributes"].get("variable_1"), template["attributes"].get("variable_2"))
    if variables != ("related_pin_transition", "constrained_pin_transition"):
        raise ViewError(f"{where}: table of pin {pin['argument']} is indexed by {variables}, not by the related and "
                        "constrained pin transitions")
    related = index_values(table, template, "index_1", path)
    constrained = index_values(table, template, "index_2", path)
    if related[0] != 0.0 or constrained[0] != 0.0:
        raise ViewError(f"{where}: table of pin {pin['argument']} does not start at zero transition")
    if "values" not in table["attributes"]:
        raise ViewError(f"{where}: table of pin {pin['argument']} has no values")
    rows = []
    for index, text in table["attributes"]["values"]:
        row = quoted_numbers(text, f"{path}:{index + 1}")
        if len(row) != len(constrained):
            raise ViewError(f"{path}:{index + 1}: row of pin {pin['argument']} has {len(row)} values, "
                            f"not {len(constrained)}")
        rows.append((index, row))
    if len(rows) != len(related):
        raise ViewError(f"{where}: table of pin {pin['argument']} has {len(rows)} rows, not {len(related)}")
    return constrained, rows


def setup_table(pin, templates, path):
    """The one constraint table of the pin's one setup_rising arc."""
    arc, tables = setup_arc(pin, path)
    if len(tables) != 1:
        raise ViewError(f"{path}:{pin['start'] + 1}: the setup_rising arc of pin {pin['argument']} has {len(tables)} "
                        "constraint tables, not one")
    return arc["attributes"].get("related_pin", "?"), table_rows(pin, tables[0], templates, path)[1]


def write_rows(lines, pin_name, rows, values, path):
    text = ",".join(f"{value:.5f}" for value in values)
    for index, _ in rows:
        match = ROW.match(lines[index])
        if not match:
            raise ViewError(f"{path}:{index + 1}: row of pin {pin_name} not understood: {lines[index].strip()}")
        lines[index] = f'{match.group(1)}"{text}"{match.group(3)}'


def rewrite(lines, pin_name, rows, arc, path):
    """Every row becomes the first, shifted so that zero transition gives the arc."""
    first = rows[0][1]
    write_rows(lines, pin_name, rows, [value - first[0] + arc for value in first], path)
    return first[0]


def rewrite_by_edge(lines, pin, templates, points, path):
    """Rise and fall tables of the arc from the timed shares, every row alike.

    A model's single rise table gets a fall copy below it, and a view that
    already has both is rewritten in place. Returns the copy to insert, as
    the line after which it goes and its lines, or None."""
    name = pin["argument"]
    arc, tables = setup_arc(pin, path)
    by_edge = {table["name"]: table for table in tables}
    if len(by_edge) != len(tables) or set(by_edge) not in ({"rise_constraint"}, {"rise_constraint", "fall_constraint"}):
        raise ViewError(f"{path}:{pin['start'] + 1}: the setup_rising arc of pin {name} has the tables "
                        f"{[table['name'] for table in tables]}, not a rise table and at most a fall table")
    related = arc["attributes"].get("related_pin", "?")
    values = {}
    for edge in EDGES:
        table = by_edge.get(f"{edge}_constraint", by_edge["rise_constraint"])
        constrained, _ = table_rows(pin, table, templates, path)
        values[edge] = [interpolate(points[edge], slew, f"{path}:{table['start'] + 1}") for slew in constrained]
    rise = by_edge["rise_constraint"]
    write_rows(lines, name, table_rows(pin, rise, templates, path)[1], values["rise"], path)
    if "fall_constraint" in by_edge:
        fall = by_edge["fall_constraint"]
        write_rows(lines, name, table_rows(pin, fall, templates, path)[1], values["fall"], path)
        return related, values, None
    copy = lines[rise["start"]:rise["end"] + 1]
    copy[0] = copy[0].replace("rise_constraint", "fall_constraint", 1)
    offset = rise["start"]
    write_rows(copy, name, [(index - offset, row) for index, row in table_rows(pin, rise, templates, path)[1]],
               values["fall"], path)
    return related, values, (rise["end"], copy)


def main():
    if len(sys.argv) not in (4, 5):
        sys.stderr.write("usage: fix_reset_arcs.py MODEL BOUNDS VIEW [TABLES]\n")
        return 2
    model, bounds_path, view = sys.argv[1:4]
    tables_path = sys.argv[4] if len(sys.argv) == 5 else None
    part = view + ".part"
    try:
        bounds = read_bounds(bounds_path)
        tables = read_tables(tables_path, bounds) if tables_path else None
        with open(model, newline="") as handle:
            lines = handle.read().split("\n")
        templates, pins = scan_view(lines, model, bounds)
        changes = []
        copies = []
        for name, arc in bounds.items():
            if not math.isfinite(arc):
                raise ViewError(f"{bounds_path}: arc of pin {name} is {arc}")
            if len(pins[name]) != 1:
                raise ViewError(f"{model}: reset pin {name} is found {len(pins[name])} times, not once")
            if tables:
                related, values, copy = rewrite_by_edge(lines, pins[name][0], templates, tables[name], model)
                if copy:
                    copies.append(copy)
                changes.append(f"{name} setup arc to {related} rise {values['rise'][0]:.5f} ns and fall "
                               f"{values['fall'][0]:.5f} ns at zero transition, {values['rise'][-1]:.5f} and "
                               f"{values['fall'][-1]:.5f} ns at the last")
            else:
                related, rows = setup_table(pins[name][0], templates, model)
                before = rewrite(lines, name, rows, arc, model)
                changes.append(f"{name} setup arc to {related} {arc:.5f} ns at zero transition, was {before:.5f} ns")
        for after, copy in sorted(copies, reverse=True):
            lines[after + 1:after + 1] = copy
        with open(part, "w", newline="") as handle:
            handle.write("\n".join(lines))
        os.replace(part, view)
    except (ViewError, OSError) as error:
        if os.path.exists(part):
            os.remove(part)
        sys.stderr.write(f"fix_reset_arcs: {error}\n")
        return 1
    for change in changes:
        print(f"{view}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
