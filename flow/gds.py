# ============================================================================
# gds.py: final DEF merged with the cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with its vias
# ----------------------------------------------------------------------------

# The technology names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere then loses its vias with a warning only. Every LEF is given
# here by its full path instead.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

# KLayout warns that the DEF's 1 nm unit differs from the kit's 0.25 nm
# database unit, which holds it exactly.
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.top} is not in {arguments.def_file}")

# Cells drawn from LEF views are emptied, and the kit's GDS fills them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for stream in arguments.gds:
    layout.read(stream)

# ----------------------------------------------------------------------------
# Top cell and its tree
# ----------------------------------------------------------------------------

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(arguments.top).copy_tree(top)

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = []
errors = 0
for cell in merged.each_cell():
    if cell.name == arguments.top or not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        empty.append(cell.name)
    else:
        print(f"error: {cell.name} has no layout")
        errors += 1

for cell in merged.each_cell():
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"error: {cell.name} is not placed in {arguments.top}")
        errors += 1

if errors:
    sys.exit(f"{errors} errors, no GDS written")

merged.write(arguments.output)
print(f"wrote {arguments.output} with {merged.cells()} cells")
print(f"empty by design: {', '.join(sorted(empty)) or 'none'}")
