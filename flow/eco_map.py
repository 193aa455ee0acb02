# ==============================================================================
# eco_map.py : picture of the cells changed by the ECO
# ==============================================================================

# The inputs come as KLayout's -rd variables: def_file, lef_files (technology
# and cells), macro_lefs, touched, png and, optionally, start_cells.

import os

import klayout.db as db
import klayout.lay as lay

IMAGE_WIDTH = 1280
MARGIN      = 20.0
MARKER_SIZE = 12.0

# ------------------------------------------------------------------------------
# Master sizes
# ------------------------------------------------------------------------------

# The macros are the masters of the macro LEFs, not every CLASS BLOCK, since
# the cell library gives decap_12 that class too.
sizes = {}
blocks = set()
for path in lef_files.split() + macro_lefs.split():
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"] or (words[:1] == ["SITE"] and len(words) == 2):
                master = words[1]
                if path in macro_lefs.split() and words[0] == "MACRO":
                    blocks.add(master)
            elif words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))

# ------------------------------------------------------------------------------
# Changed instances
# ------------------------------------------------------------------------------

with open(touched) as names:
    changed = [line.strip() for line in names if line.strip()]
if not changed:
    raise RuntimeError(f"{touched} lists no instance")

# The start list wraps names that hold a dollar sign in braces.
start = None
if globals().get("start_cells"):
    start = set()
    with open(start_cells) as cells:
        for line in cells:
            words = line.split()
            if len(words) != 5:
                raise RuntimeError(f"{start_cells}: unparsed line: {line.strip()}")
            start.add(words[0].strip("{}"))

# ------------------------------------------------------------------------------
# DEF components
# ------------------------------------------------------------------------------

# The DEF is read line by line up to the end of its components, since the
# nets and wires behind them are most of its size.
design_name = None
units = None
die = None
rows = []
places = {}
wanted = set(changed)
with open(def_file) as design:
    statement = []
    in_components = False
    for line in design:
        words = line.split()
        if not words:
            continue
        if not in_components:
            if words[0] == "DESIGN":
                design_name = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(word) for word in words if word.lstrip("-").isdigit()]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "COMPONENTS":
                in_components = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += words
        if statement[-1] != ";":
            continue

        # One component
        name, master = statement[1], statement[2]
        if name in wanted or master in blocks:
            for keyword in ("PLACED", "FIXED"):
                if keyword in statement:
                    at = statement.index(keyword)
                    places[name] = (master, float(statement[at + 2]), float(statement[at + 3]), statement[at + 5])
        statement = []

if units is None:
    raise RuntimeError(f"{def_file} has no UNITS line")
if die is None:
    raise RuntimeError(f"{def_file} has no DIEAREA")
unknown = sorted(({place[0] for place in places.values()} | {row[2] for row in rows}) - set(sizes))
if unknown:
    raise RuntimeError(f"no LEF gives the size of {' '.join(unknown)}")
missing = [name for name in changed if name not in places]
if missing:
    raise RuntimeError(f"{def_file} does not place {len(missing)} of the changed instances: {' '.join(missing[:5])}")
macros = sorted(name for name, place in places.items() if place[0] in blocks)
if not macros:
    raise RuntimeError(f"{def_file} places no macro of {' '.join(sorted(blocks))}")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(f"{design_name}_eco_map")
numbers = {name: number for number, name in enumerate(["die", "rows", "macros", "labels", "changed", "added"], 1)}
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}

def micron_box(left, bottom, right, top_edge):
    return db.DBox(left / units, bottom / units, right / units, top_edge / units)

def cell_box(name):
    master, x, y, orient = places[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)

def label(string, x, y, align=db.HAlign.HAlignLeft):
    caption = db.DText(string, x, y)
    caption.halign = align
    caption.valign = db.VAlign.VAlignCenter
    top.shapes(layers["labels"]).insert(caption)

die_box = micron_box(*die)
top.shapes(layers["die"]).insert(die_box)

# The view draws text in its own font of fixed pixel size, about 7.5 pixels
# a character, so the legend is spaced in pixels, not microns.
pixel = (die_box.width() + 2 * MARGIN) / IMAGE_WIDTH
character = 7.5 * pixel

# Rows
row_area = db.Region()
for row in rows:
    if row[9] != "1":
        raise RuntimeError(f"row {row[1]} is not a single horizontal row")
    x, y, count, step = float(row[3]), float(row[4]), int(row[7]), float(row[11])
    row_area.insert(micron_box(x, y, x + count * step, y + sizes[row[2]][1] * units).to_itype(layout.dbu))
top.shapes(layers["rows"]).insert(row_area.merged())

# SRAM macros
for name in macros:
    box = cell_box(name)
    top.shapes(layers["macros"]).insert(box)
    path, _, leaf = name.replace("\\", "").rpartition(".")
    label(f"{path}.\n{leaf}", box.center().x, box.center().y, db.HAlign.HAlignCenter)

# Markers are of one size, centred on each cell, because a cell is only a
# few microns across and would vanish at this scale.
for name in changed:
    layer = "added" if start is not None and name not in start else "changed"
    top.shapes(layers[layer]).insert(db.DBox(MARKER_SIZE, MARKER_SIZE).moved(cell_box(name).center() - db.DPoint()))
count_added = top.shapes(layers["added"]).size()

# ------------------------------------------------------------------------------
# Title and legend
# ------------------------------------------------------------------------------

title = f"{design_name}: {len(changed)} instances changed by the ECO, die {die_box.width():g} x {die_box.height():g} um"
label(title, die_box.left, die_box.top + 50 * pixel)

legend_x = die_box.left
legend_y = die_box.top + 25 * pixel
entries = [("changed", f"changed ({len(changed) - count_added})")]
if start is not None:
    entries.append(("added", f"added ({count_added})"))
entries.append(("macros", "SRAM macro"))
for layer, caption in entries:
    top.shapes(layers[layer]).insert(db.DBox(legend_x, legend_y - 4 * pixel, legend_x + 12 * pixel, legend_y + 4 * pixel))
    label(caption, legend_x + 18 * pixel, legend_y)
    legend_x += 18 * pixel + (len(caption) + 4) * character

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {"die":     (0x000000, 0x000000, 1, 2),
          "rows":    (0xeeeeee, 0xeeeeee, 0, 0),
          "macros":  (0xa8a8a8, 0x606060, 0, 1),
          "labels":  (0x000000, 0x000000, 0, 0),
          "changed": (0xe00000, 0x800000, 0, 1),
          "added":   (0x0050ff, 0x002080, 0, 1)}
for name, (fill, outline, pattern, width) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{numbers[name]}/0"
    properties.fill_color = fill
    properties.frame_color = outline
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

frame = die_box.enlarged(MARGIN, MARGIN)
frame.top = die_box.top + 70 * pixel
height = round(IMAGE_WIDTH * frame.height() / frame.width())

# A picture left from an earlier run must not pass for this one.
if os.path.exists(png):
    os.remove(png)
view.save_image_with_options(png, IMAGE_WIDTH, height, 0, 2, 0, frame, False)
if not os.path.exists(png):
    raise RuntimeError(f"no picture was written to {png}")
print(f"{png}: {len(changed)} marked, {count_added} added, {len(macros)} macros")
