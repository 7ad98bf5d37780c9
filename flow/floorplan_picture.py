#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py: floorplan of a block, cells shaded by unit
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from patch_files import read_def, read_sizes

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the placed or routed block")
parser.add_argument("--lef", action="append", required=True, help="LEF, once a file")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Unit instance, colour and legend text, in the order of the data path
UNITS = [
    ("u_bus", "#8c564b", "bus forward"),
    ("u_fifo", "#c7a17a", "input FIFO"),
    ("u_hist", "#1f5fb4", "filter history"),
    ("u_coef", "#7fd4e8", "filter taps"),
    ("u_mac", "#12a5b8", "filter MAC"),
    ("u_fft", "#2ca02c", "64-point FFT"),
    ("u_bin", "#b5b51c", "bin selector"),
    ("u_nco", "#ffbb78", "NCO"),
    ("u_farrow", "#ff7f0e", "Farrow resampler"),
    ("u_ted", "#d62728", "timing detector"),
    ("u_loop", "#e377c2", "loop filter"),
    ("u_agc", "#8a5cc2", "AGC"),
    ("u_ring", "#e8c800", "register ring"),
    ("u_regs", "#98df8a", "config registers"),
    ("u_cdc", "#c9a8e0", "config CDC"),
]

# Reset synchronizers and clock gates, a few dozen cells, are drawn with the
# cells of no unit.
OTHER_COLOR = "#b4b4b4"
CORE_COLOR = "#f2f2f2"
MACRO_FRAME = "#000000"
TEXT_COLOR = "#000000"
TEXT_SIZE = 1.6
TEXT_ADVANCE = 0.8 * TEXT_SIZE

sizes = read_sizes(arguments.lef)
units, die, cells, _ = read_def(arguments.def_file)
unit_of = {name: index for index, (name, _, _) in enumerate(UNITS)}
missing = sorted({place[0] for place in cells.values()} - sizes.keys())
if missing:
    sys.exit(f"no LEF size for {', '.join(missing[:5])}")
found = {name.split("/", 1)[0] for name in cells if "/" in name}
if not found & unit_of.keys():
    sys.exit(f"{arguments.def_file}: no cell belongs to a known unit")


def box(place):
    master, x, y, orient = place
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("floorplan")
styles = {}


def layer(name, color, dither=0, frame=None, width=1):
    index = layout.layer(len(styles) + 1, 0, name)
    styles[name] = (index, color, dither, frame or color, width)
    return top.shapes(index)


core_shapes = layer("core", CORE_COLOR)
unit_shapes = [layer(name, color) for name, color, _ in UNITS]
other_shapes = layer("other", OTHER_COLOR)
macro_fill = layer("macro_fill", "#ffffff")
macro_frame = layer("macro_frame", MACRO_FRAME, dither=1, frame=MACRO_FRAME, width=2)
die_frame = layer("die", "#000000", dither=1, width=1)
text_shapes = layer("text", TEXT_COLOR, width=2)
mask_shapes = layer("mask", "#ffffff")
key_shapes = [layer(f"key_{name}", color) for name, color, _ in UNITS] + [layer("key_other", OTHER_COLOR)]

# The viewer marks each text's origin with a dot. Labels start with a blank
# at the origin, which a key swatch or a white mask then covers.


def label(string, centre, rotate=False):
    length = round(TEXT_ADVANCE * (len(string) + 1) * units)
    if rotate:
        origin = db.Point(centre.x + round(TEXT_SIZE * units / 2), centre.y - length // 2)
        turn = db.Trans.R90
    else:
        origin = db.Point(centre.x - length // 2, centre.y - round(TEXT_SIZE * units / 2))
        turn = db.Trans.R0
    text_shapes.insert(db.Text(f" {string}", db.Trans(turn, origin.x, origin.y), round(TEXT_SIZE * units), 2))
    mask = round(0.3 * units)
    mask_shapes.insert(db.Box(origin.x - mask, origin.y - mask, origin.x + mask, origin.y + mask))


core = db.Box()
counts = [0] * (len(UNITS) + 1)
areas = [0.0] * (len(UNITS) + 1)
macros = []
for name, place in cells.items():
    master = place[0]
    shape = box(place)
    if master.startswith(("FILLER", "TAPCELL")):
        core += shape
        if master.startswith("FILLER"):
            continue
    if master.startswith("fakeregfile"):
        macros.append((name, shape))
        continue
    index = unit_of.get(name.split("/", 1)[0], len(UNITS)) if "/" in name else len(UNITS)
    (unit_shapes[index] if index < len(UNITS) else other_shapes).insert(shape)
    counts[index] += 1
    areas[index] += shape.area() / units**2

if core.empty():
    sys.exit(f"{arguments.def_file}: no fill or tap cell marks the rows")
core_shapes.insert(core)

# Macros: white with a frame, named along their long side
for name, shape in macros:
    macro_fill.insert(shape)
    macro_frame.insert(db.Region(shape) - db.Region(shape.enlarged(-units // 3)))
    unit = name.split("/", 1)[0]
    bank = name.replace("\\", "").split("[", 1)[1].split("]", 1)[0] if "[" in name else ""
    label(f"{unit} {bank}".strip(), shape.center(), rotate=shape.height() > shape.width())

left, bottom, right, upper = die
line = units // 4
for edge in (db.Box(left, bottom, right, bottom + line), db.Box(left, upper - line, right, upper),
             db.Box(left, bottom, left + line, upper), db.Box(right - line, bottom, right, upper)):
    die_frame.insert(edge)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

# Four columns under the die, as wide as their longest text
entries = [f"{name}  {description}" for name, _, description in UNITS]
entries.append("clock, hold, spare cells")
columns = 4
rows = -(-len(entries) // columns)
swatch = 2 * units
widths = [swatch + round(TEXT_ADVANCE * (max(len(string) for string in entries[column * rows:(column + 1) * rows]) + 2) * units)
          for column in range(columns)]
gap = (right - left - sum(widths)) // (columns - 1)
if gap < units:
    sys.exit("the legend is wider than the die")
pitch_y = round(3.0 * units)
for number, (shapes, string) in enumerate(zip(key_shapes, entries)):
    column, row = number // rows, number % rows
    x = left + sum(widths[:column]) + column * gap
    y = bottom - 3 * units - (row + 1) * pitch_y
    shapes.insert(db.Box(x, y, x + swatch, y + swatch))
    origin = db.Point(x + swatch // 2, y + swatch // 2 - round(TEXT_SIZE * units / 2))
    text_shapes.insert(db.Text("  " + string, db.Trans(origin.x, origin.y), round(TEXT_SIZE * units), 2))
legend_bottom = bottom - 3 * units - rows * pitch_y

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", TEXT_COLOR)
index = view.show_layout(layout, False)
view.max_hier()
for name, (layer_index, color, dither, frame, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

margin = 2 * units
area = db.Box(left - margin, legend_bottom - margin, right + margin, upper + margin)
height = round(arguments.width * area.height() / area.width())
view.save_image_with_options(arguments.output, arguments.width, height, 0, 1, 0,
                             db.DBox(area.left * layout.dbu, area.bottom * layout.dbu,
                                     area.right * layout.dbu, area.top * layout.dbu), False)

for number, (name, _, _) in enumerate(UNITS + [("no unit", None, None)]):
    print(f"{name:10} {counts[number]:7d} cells {areas[number]:9.1f} um2")
print(f"{len(macros)} macros, drawn in {arguments.output}")
