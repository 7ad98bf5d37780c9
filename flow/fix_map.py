#!/usr/bin/env python3
# ============================================================================
# fix_map.py: map of the nets and spares that the fix changed
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from patch_files import read_def, read_sizes

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the released block")
parser.add_argument("--after", required=True, help="DEF of the fixed block")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True, help="whole block")
parser.add_argument("--zoom", required=True, help="region of the fix")
arguments = parser.parse_args()

sizes = read_sizes(arguments.lef)
units, die, cells, nets_before = read_def(arguments.before)
units_after, die_after, cells_after, nets_after = read_def(arguments.after)
if (units, die, cells) != (units_after, die_after, cells_after):
    sys.exit("the fixed block's units, die or cells differ from the released block's")
changed = sorted(name for name in nets_before.keys() | nets_after.keys() if nets_before.get(name) != nets_after.get(name))
if not changed:
    sys.exit("the fixed block changes no net")


# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# Each routed segment of a net is drawn as a line along its points, on the
# layer of its statement. Patches and vias are left out.
def segments(text):
    found = []
    wiring = text.split("+ ROUTED", 1)[-1] if "+ ROUTED" in text else ""
    for statement in re.split(r"\bNEW\b", wiring):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
        points, last = [], (0, 0)
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(last)
        found += [(layer, start, end) for start, end in zip(points, points[1:])]
    return found


def pins(text):
    return set(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text.split("+", 1)[0]))


used = set()
for name in changed:
    for inst in pins(nets_after.get(name, "")) ^ pins(nets_before.get(name, "")):
        if inst.startswith("spare_") and not inst.endswith("_tie"):
            used.add(inst)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("map")
names = ("die", "macro", "cell", "spare", "used", "M2", "M3", "M4", "other")
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}


def box(place, grow=0):
    master, x, y, _ = place
    width, height = sizes[master]
    return db.Box(x - grow, y - grow, x + round(width * units) + grow, y + round(height * units) + grow)


line = units // 2
left, bottom, right, upper = die
for edge in (db.Box(left, bottom, right, bottom + line), db.Box(left, upper - line, right, upper),
             db.Box(left, bottom, left + line, upper), db.Box(right - line, bottom, right, upper)):
    top.shapes(layers["die"]).insert(edge)
for name, place in cells.items():
    if place[0].startswith("fakeregfile"):
        top.shapes(layers["macro"]).insert(box(place))
    elif name in used:
        top.shapes(layers["used"]).insert(box(place, units // 5))
    elif name.startswith("spare_"):
        top.shapes(layers["spare"]).insert(box(place))
    elif not place[0].startswith(("FILLER", "TAPCELL")):
        top.shapes(layers["cell"]).insert(box(place))

# Wires are drawn 0.3 um wide, so that they show at the scale of the die.
extent = db.Box()
for name in changed:
    for layer, (x1, y1), (x2, y2) in segments(nets_after.get(name, "")):
        path = db.Path([db.Point(x1, y1), db.Point(x2, y2)], round(0.3 * units), round(0.15 * units), round(0.15 * units))
        top.shapes(layers[layer if layer in layers else "other"]).insert(path)
        extent += path.bbox()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
styles = {"die": "#000000", "macro": "#9090a0", "cell": "#dcdcdc", "spare": "#60a060", "used": "#e02020",
          "M2": "#2060e0", "M3": "#d08000", "M4": "#a020a0", "other": "#000000"}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = properties.frame_color = int(styles[name][1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(db.DBox(*(value / units for value in die)).enlarged(2, 2))
height = round(arguments.width * (die[3] - die[1] + 4 * units) / (die[2] - die[0] + 4 * units))
view.save_image(arguments.output, arguments.width, height)

region = extent.to_dtype(1.0 / units).enlarged(4, 4)
view.zoom_box(region)
view.save_image(arguments.zoom, arguments.width, round(arguments.width * region.height() / region.width()))
print(f"{len(changed)} nets and {len(used)} spare cells changed, drawn in {arguments.output} and {arguments.zoom}")
