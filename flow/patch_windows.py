#!/usr/bin/env python3
# ============================================================================
# patch_windows.py: DRC windows judged against those the patch changed
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

from patch_files import cut_centre, read_def, read_sizes

parser = argparse.ArgumentParser()
parser.add_argument("--before", help="DEF of the released block; without it every cell and net is new")
parser.add_argument("--after", required=True, help="DEF of the patched block")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
parser.add_argument("--run", action="append", default=[], help="SEED=FOLDER of a DRC run")
parser.add_argument("--window-um", type=float, default=10.0)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


# ----------------------------------------------------------------------------
# The two layouts
# ----------------------------------------------------------------------------

def net_points(text):
    """Every routed point of a net, with '*' standing for the last value.

    A patch's offsets (RECT) are relative to the point before them, and
    the patch lies within a window of that point, so they are left out.
    """
    points, last = [], (0, 0)
    wiring = text.split("+ ROUTED", 1)[-1] if "+ ROUTED" in text else ""
    wiring = re.sub(r"RECT\s*\([^)]*\)", "", wiring)
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", wiring):
        last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        points.append(last)
    return points


sizes = read_sizes(arguments.lef)
units_after, die_after, cells_after, nets_after = read_def(arguments.after)
if arguments.before:
    units, die, cells_before, nets_before = read_def(arguments.before)
    if (units, die) != (units_after, die_after):
        sys.exit("the two layouts differ in units or die")
else:
    units, die, cells_before, nets_before = units_after, die_after, {}, {}

left, bottom, right, top = (value / units for value in die)
columns = math.ceil((right - left) / arguments.window_um)
lines = math.ceil((top - bottom) / arguments.window_um)
width, height = (right - left) / columns, (top - bottom) / lines


def windows_of(x0, y0, x1, y1):
    first_column = max(0, min(columns - 1, int((x0 - left) // width)))
    last_column = max(0, min(columns - 1, int((x1 - left) // width)))
    first_line = max(0, min(lines - 1, int((y0 - bottom) // height)))
    last_line = max(0, min(lines - 1, int((y1 - bottom) // height)))
    return {(column, line) for column in range(first_column, last_column + 1) for line in range(first_line, last_line + 1)}


# ----------------------------------------------------------------------------
# Changed windows
# ----------------------------------------------------------------------------

# Fill is compared by place, since refilling a row renames its fillers.
def is_fill(place):
    return place[0].startswith("FILLER")


changed_cells = [name for name in cells_before.keys() | cells_after.keys()
                 if cells_before.get(name) != cells_after.get(name)
                 and not is_fill(cells_before.get(name) or cells_after.get(name))]
fill_before = {place for place in cells_before.values() if is_fill(place)}
fill_after = {place for place in cells_after.values() if is_fill(place)}
changed_fill = fill_before ^ fill_after
changed_nets = [name for name in nets_before.keys() | nets_after.keys() if nets_before.get(name) != nets_after.get(name)]

changed = set()
for name in changed_cells:
    for side in (cells_before, cells_after):
        if name in side:
            master, x, y, _ = side[name]
            if master not in sizes:
                sys.exit(f"no LEF size for {master}")
            w, h = sizes[master]
            changed |= windows_of(x / units, y / units, x / units + w, y / units + h)
for master, x, y, _ in changed_fill:
    w, h = sizes[master]
    changed |= windows_of(x / units, y / units, x / units + w, y / units + h)
for name in changed_nets:
    for side in (nets_before, nets_after):
        for x, y in net_points(side.get(name, "")):
            changed |= windows_of(x / units, y / units, x / units, y / units)


# ----------------------------------------------------------------------------
# Windows judged by each DRC run
# ----------------------------------------------------------------------------

judged = {}
for run in arguments.run:
    seed, folder = run.split("=", 1)
    files = sorted(Path(folder, "drc").glob("window*.gds"))
    if not files:
        sys.exit(f"{folder}/drc holds no window")
    found = set()
    for path in files:
        x, y = cut_centre(path)
        found |= windows_of(x, y, x, y)
    if len(found) != len(files):
        sys.exit(f"{folder}: {len(files)} window files map to {len(found)} windows")
    judged[seed] = found

union = set().union(*judged.values()) if judged else set()
with open(arguments.output, "w") as report:
    report.write(f"{'windows':<34} {columns * lines:>6} ({columns} x {lines} of {width:.3f} x {height:.3f} um)\n")
    report.write(f"{'changed cells':<34} {len(changed_cells):>6}\n")
    report.write(f"{'changed fill cells':<34} {len(changed_fill):>6}\n")
    report.write(f"{'changed nets':<34} {len(changed_nets):>6}\n")
    report.write(f"{'windows with a changed cell or net':<34} {len(changed):>6}\n")
    report.write("\n")
    report.write(f"{'seed':<8} {'judged':>7} {'new':>5} {'judged so far':>14} {'changed judged':>15}\n")
    seen = set()
    for seed, found in judged.items():
        new = found - seen
        seen |= found
        report.write(f"{seed:<8} {len(found):>7} {len(new):>5} {len(seen):>14} {len(seen & changed):>15}\n")
    report.write("\n")
    report.write(f"{'windows judged':<34} {len(union):>6} of {columns * lines}\n")
    report.write(f"{'changed windows judged':<34} {len(union & changed):>6} of {len(changed)}\n")
    for column, line in sorted(changed):
        seeds = " ".join(seed for seed, found in judged.items() if (column, line) in found) or "none"
        report.write(f"  changed column {column:2d} line {line:2d} (x {left + column * width:7.2f}, y {bottom + line * height:7.2f} um)"
                     f" judged by seeds {seeds}\n")
    missing = sorted(changed - union)
    report.write(f"{'changed windows not judged':<34} {len(missing):>6}\n")
    for column, line in missing:
        report.write(f"  column {column:2d} line {line:2d} (x {left + column * width:7.2f}, y {bottom + line * height:7.2f} um)\n")
    not_judged = sorted(set((c, l) for c in range(columns) for l in range(lines)) - union)
    report.write(f"{'windows not judged':<34} {len(not_judged):>6}\n")

print(open(arguments.output).read(), end="")
if missing:
    sys.exit(f"{len(missing)} windows with a change have not been judged; draw more seeds")
