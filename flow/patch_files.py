# ============================================================================
# patch_files.py: LEF, DEF and DRC cut files read for the patch
# ============================================================================

import re
import statistics
import sys
from pathlib import Path


def read_sizes(paths):
    """{macro: (width, height)} in um from the LEF files."""
    sizes = {}
    for path in paths:
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", Path(path).read_text(), re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """(units, die box, {component: (master, x, y, orient)}, {net: routing text})."""
    units, die, cells, nets = None, None, {}, {}
    section, name, text = None, None, []
    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    section = "cells"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                if name is not None and section == "nets":
                    nets[name] = "".join(text)
                section, name, text = None, None, []
                continue
            if section == "cells":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    if name is not None:
                        nets[name] = "".join(text)
                    name, text = line.split()[1], [line]
                else:
                    text.append(line)
    if units is None or die is None:
        sys.exit(f"{path}: no units or die area")
    return units, die, cells, nets


def cut_centre(path):
    """(x, y) in um where a DRC cut file's window lies.

    A cut holds every shape near its window whole, so the window is found at
    the median centre of its short shapes, which cell shapes dominate.
    """
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    xs, ys = [], []
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                box = shape.dbbox()
                if box.width() < 2.0 and box.height() < 2.0:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
    if not xs:
        sys.exit(f"{path} holds no shape")
    return statistics.median(xs), statistics.median(ys)
