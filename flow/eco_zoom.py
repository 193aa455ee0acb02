# ==============================================================================
# eco_zoom.py : close view of a functional ECO's cells
# ==============================================================================

# The inputs come as KLayout's -rd variables: def_file, lef_files, prefix
# (of the added cells), rewired (a file of the start's cells whose pins
# moved) and png.

import os

import klayout.db as db
import klayout.lay as lay

IMAGE_WIDTH = 1280
MARGIN      = 12.0

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

sizes = {}
for path in lef_files.split():
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))

with open(rewired) as names:
    rewired_cells = {line.split()[0] for line in names if line.strip()}

# Every placed component, read up to the end of the components
units = None
places = {}
with open(def_file) as design:
    statement = []
    in_components = False
    for line in design:
        words = line.split()
        if not words:
            continue
        if not in_components:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                in_components = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += words
        if statement[-1] != ";":
            continue
        name, master = statement[1], statement[2]
        for keyword in ("PLACED", "FIXED"):
            if keyword in statement:
                at = statement.index(keyword)
                places[name] = (master, float(statement[at + 2]) / units, float(statement[at + 3]) / units)
        statement = []

added = sorted(name for name in places if name.startswith(prefix))
if not added:
    raise RuntimeError(f"{def_file} places no cell named {prefix}*")
missing = sorted(rewired_cells - set(places))
if missing:
    raise RuntimeError(f"{def_file} does not place the rewired cells {' '.join(missing)}")

def cell_box(name):
    master, x, y = places[name]
    if master not in sizes:
        raise RuntimeError(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    return db.DBox(x, y, x + width, y + height)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

window = db.DBox()
for name in added + sorted(rewired_cells):
    window += cell_box(name)
window = window.enlarged(MARGIN, MARGIN)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_zoom")
numbers = {name: number for number, name in enumerate(["cells", "added", "rewired", "labels"], 1)}
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}
counts = {"cells": 0, "added": 0, "rewired": 0}
for name, (master, x, y) in places.items():
    if master not in sizes or not window.overlaps(db.DBox(x, y, x + 0.1, y + 0.1)):
        continue
    kind = "added" if name.startswith(prefix) else "rewired" if name in rewired_cells else "cells"
    top.shapes(layers[kind]).insert(cell_box(name))
    counts[kind] += 1

pixel = window.width() / IMAGE_WIDTH

def label(string, x, y):
    caption = db.DText(string, x, y)
    caption.valign = db.VAlign.VAlignCenter
    top.shapes(layers["labels"]).insert(caption)

label(f"{prefix}* cells of the functional ECO, window {window.width():.0f} x {window.height():.0f} um "
      f"at ({window.left:.0f}, {window.bottom:.0f})", window.left, window.top + 50 * pixel)
legend_x = window.left
for kind, caption in (("added", f"added ({counts['added']})"), ("rewired", f"rewired ({counts['rewired']})"),
                      ("cells", "other cells, fill and taps")):
    top.shapes(layers[kind]).insert(db.DBox(legend_x, window.top + 21 * pixel, legend_x + 12 * pixel, window.top + 29 * pixel))
    label(caption, legend_x + 18 * pixel, window.top + 25 * pixel)
    legend_x += 18 * pixel + (len(caption) + 4) * 7.5 * pixel
if counts["added"] != len(added):
    raise RuntimeError(f"{counts['added']} of {len(added)} added cells drawn")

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
styles = {"cells":   (0xf0f0f0, 0xb0b0b0, 0, 1),
          "added":   (0x0050ff, 0x002080, 0, 1),
          "rewired": (0xe00000, 0x800000, 0, 1),
          "labels":  (0x000000, 0x000000, 0, 0)}
for name, (fill, outline, pattern, width) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{numbers[name]}/0"
    properties.fill_color = fill
    properties.frame_color = outline
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

frame = db.DBox(window.left, window.bottom, window.right, window.top + 70 * pixel)
height = round(IMAGE_WIDTH * frame.height() / frame.width())
if os.path.exists(png):
    os.remove(png)
view.save_image_with_options(png, IMAGE_WIDTH, height, 0, 2, 0, frame, False)
if not os.path.exists(png):
    raise RuntimeError(f"no picture was written to {png}")
print(f"{png}: {counts['added']} added and {counts['rewired']} rewired cells among {counts['cells']} others")
