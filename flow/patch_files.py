# ============================================================================
# patch_files.py: cell sizes and placed layouts read from LEF and DEF
# ============================================================================

import re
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
