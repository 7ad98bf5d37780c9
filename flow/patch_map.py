#!/usr/bin/env python3
# ============================================================================
# patch_map.py: map of the cells that the patch added and removed
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the released block")
parser.add_argument("--after", required=True, help="DEF of the patched block")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", Path(path).read_text(), re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_cells(path):
    units, die, cells = None, None, {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or die is None:
        sys.exit(f"{path}: no units or die area")
    return units, die, cells


sizes = read_sizes(arguments.lef)
units, die, before = read_cells(arguments.before)
_, _, after = read_cells(arguments.after)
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


def box(master, x, y, grow=0):
    width, height = sizes[master]
    return db.Box(x - grow, y - grow, x + round(width * units) + grow, y + round(height * units) + grow)


line = units // 2
left, bottom, right, upper = die
for edge in (db.Box(left, bottom, right, bottom + line), db.Box(left, upper - line, right, upper),
             db.Box(left, bottom, left + line, upper), db.Box(right - line, bottom, right, upper)):
    top.shapes(layers["die"]).insert(edge)
for master, x, y in after.values():
    if master.startswith("fakeregfile"):
        top.shapes(layers["macro"]).insert(box(master, x, y))
    elif not master.startswith(("FILLER", "TAPCELL")):
        top.shapes(layers["cell"]).insert(box(master, x, y))

# New and removed cells are drawn a micron larger than they are, so that one
# cell shows at the scale of the die.
grow = units
for name in removed:
    top.shapes(layers["removed"]).insert(box(*before[name], grow))
for name in added:
    top.shapes(layers["added"]).insert(box(*after[name], grow))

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
