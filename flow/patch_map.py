#!/usr/bin/env python3
# ============================================================================
# patch_map.py: map of the cells that the patch added and removed
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from patch_files import read_def, read_sizes

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the released block")
parser.add_argument("--after", required=True, help="DEF of the patched block")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

sizes = read_sizes(arguments.lef)
units, die, before, _ = read_def(arguments.before)
_, _, after, _ = read_def(arguments.after)
added = [name for name in after.keys() - before.keys() if not after[name][0].startswith(("FILLER", "TAPCELL"))]
removed = [name for name in before.keys() - after.keys() if not before[name][0].startswith(("FILLER", "TAPCELL"))]
if not added:
    sys.exit("the patched block adds no cell")

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("map")
layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "macro", "cell", "removed", "added"), 1)}


def box(place, grow=0):
    master, x, y, _ = place
    width, height = sizes[master]
    return db.Box(x - grow, y - grow, x + round(width * units) + grow, y + round(height * units) + grow)


line = units // 2
left, bottom, right, upper = die
for edge in (db.Box(left, bottom, right, bottom + line), db.Box(left, upper - line, right, upper),
             db.Box(left, bottom, left + line, upper), db.Box(right - line, bottom, right, upper)):
    top.shapes(layers["die"]).insert(edge)
for place in after.values():
    if place[0].startswith("fakeregfile"):
        top.shapes(layers["macro"]).insert(box(place))
    elif not place[0].startswith(("FILLER", "TAPCELL")):
        top.shapes(layers["cell"]).insert(box(place))

# New and removed cells are drawn a micron larger than they are, so that one
# cell shows at the scale of the die.
grow = units
for name in removed:
    top.shapes(layers["removed"]).insert(box(before[name], grow))
for name in added:
    top.shapes(layers["added"]).insert(box(after[name], grow))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
styles = {"die": ("#000000", 0), "macro": ("#9090a0", 0), "cell": ("#d8d8d8", 0),
          "removed": ("#2060e0", 0), "added": ("#e02020", 0)}
for name, layer in layers.items():
    color, dither = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(*(value / units for value in die)).enlarged(2, 2))
height = round(arguments.width * (die[3] - die[1] + 4 * units) / (die[2] - die[0] + 4 * units))
view.save_image(arguments.output, arguments.width, height)
print(f"{len(added)} cells added and {len(removed)} removed, drawn in {arguments.output}")
