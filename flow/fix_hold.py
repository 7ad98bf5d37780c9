#!/usr/bin/env python3
# ============================================================================
# fix_hold.py: block wiring held as special nets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="block with the fix's nets unrouted")
parser.add_argument("--nets", required=True, help="names of the nets that the fix routes, one a line")
parser.add_argument("--lef", required=True, help="technology LEF, for the default wire widths")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL fix_hold: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if start is None:
        fail(f"no {name} section")
    end = text.find(f"\nEND {name}\n", start.end())
    if end < 0:
        fail(f"{name} section has no end")
    return start, end


def net_entries(text):
    start, end = section(text, "NETS")
    body = text[start.end():end + 1]
    entries = re.split(r"(?m)^(?=    - )", body)
    if entries[0].strip():
        fail("text before the first net")
    entries = entries[1:]
    if len(entries) != int(start.group(1)):
        fail(f"NETS counts {start.group(1)} nets and holds {len(entries)}")
    names = [entry.split(None, 2)[1] for entry in entries]
    return start, end, entries, names


def ndr_widths(text):
    rules = {}
    start, end = section(text, "NONDEFAULTRULES")
    for block in text[start.end():end].split(";\n"):
        found = re.search(r"- (\S+)", block)
        if found:
            rules[found.group(1)] = {layer: int(width) for layer, width in
                                     re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
    return rules


def lef_widths(path, units):
    widths = {}
    layer = None
    for line in read(path).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
    return widths


# ----------------------------------------------------------------------------
# Regular wiring as special wiring
# ----------------------------------------------------------------------------

# A regular path extends half its width past each end, and a special path
# does not, so every segment is written with its ends moved out by half the
# width. A patch (RECT) becomes a path along its longer side.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def statement_shapes(statement, widths, rule, name):
    tokens = re.findall(r"\([^)]*\)|\S+", statement)
    layer = tokens.pop(0)
    width = widths[layer]
    if rule and layer in rule:
        width = rule[layer]
    if tokens and tokens[0] == "TAPER":
        tokens.pop(0)
        width = widths[layer]
    if tokens and tokens[0] in {"TAPERRULE", "STYLE", "MASK"}:
        fail(f"net {name}: {tokens[0]} is not handled")
    shapes = []
    points = []
    x = y = None
    while tokens:
        token = tokens.pop(0)
        if token.startswith("("):
            found = POINT.fullmatch(token)
            if found is None:
                fail(f"net {name}: point {token} not understood")
            new_x = x if found.group(1) == "*" else int(found.group(1))
            new_y = y if found.group(2) == "*" else int(found.group(2))
            if found.group(3) is not None:
                fail(f"net {name}: a point with its own extension is not handled")
            x, y = new_x, new_y
            points.append((x, y))
        elif token == "RECT":
            box = [int(value) for value in tokens.pop(0).strip("()").split()]
            left, bottom, right, top = x + box[0], y + box[1], x + box[2], y + box[3]
            shapes.append(("rect", layer, left, bottom, right, top))
        elif token == "VIRTUAL":
            fail(f"net {name}: VIRTUAL is not handled")
        else:
            shapes.append(("via", layer, token, x, y))
    half = width // 2
    if width % 2:
        fail(f"net {name}: odd width {width} on {layer}")
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if y1 == y2:
            low, high = sorted((x1, x2))
            shapes.append(("path", layer, width, low - half, y1, high + half, y1))
        elif x1 == x2:
            low, high = sorted((y1, y2))
            shapes.append(("path", layer, width, x1, low - half, x1, high + half))
        else:
            fail(f"net {name}: diagonal segment")
    return shapes


def special_lines(shapes, name):
    lines = []
    for shape in shapes:
        kind, layer = shape[0], shape[1]
        if kind == "path":
            _, _, width, x1, y1, x2, y2 = shape
            lines.append(f"{layer} {width} ( {x1} {y1} ) ( {x2} {y2} )")
        elif kind == "via":
            _, _, via, x, y = shape
            lines.append(f"{layer} 0 ( {x} {y} ) {via}")
        else:
            _, _, left, bottom, right, top = shape
            across_x, across_y = right - left, top - bottom
            if across_x >= across_y and across_y % 2 == 0:
                centre = (bottom + top) // 2
                lines.append(f"{layer} {across_y} ( {left} {centre} ) ( {right} {centre} )")
            elif across_x % 2 == 0:
                centre = (left + right) // 2
                lines.append(f"{layer} {across_x} ( {centre} {bottom} ) ( {centre} {top} )")
            elif across_y % 2 == 0:
                centre = (bottom + top) // 2
                lines.append(f"{layer} {across_y} ( {left} {centre} ) ( {right} {centre} )")
            else:
                fail(f"net {name}: patch {shape[2:]} has odd sides")
    return lines


def as_special(entry, widths, rules):
    head, _, wiring = entry.partition("+ ROUTED")
    name = head.split()[1]
    rule = None
    found = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    if found:
        if found.group(1) not in rules:
            fail(f"net {name}: no rule {found.group(1)}")
        rule = rules[found.group(1)]
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head).rstrip()
    if not wiring:
        return head.rstrip(" ;\n") + " ;\n", 0
    wiring = wiring.rstrip().rstrip(";")
    shapes = []
    for statement in re.split(r"\bNEW\b", wiring):
        shapes += statement_shapes(statement.strip(), widths, rule, name)
    lines = special_lines(shapes, name)
    text = head + "\n      + ROUTED " + "\n      NEW ".join(lines) + " ;\n"
    return text, len(lines)


# ----------------------------------------------------------------------------
# Scratch block
# ----------------------------------------------------------------------------

block = read(arguments.def_file)
touched = [line.strip() for line in read(arguments.nets).splitlines() if line.strip()]
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", block).group(1))
widths = lef_widths(arguments.lef, units)
start, end, entries, names = net_entries(block)
missing = [name for name in touched if name not in names]
if missing:
    fail(f"nets of the fix not in the block: {' '.join(missing)}")

rules = ndr_widths(block)
kept = []
held = []
shapes = 0
for name, entry in zip(names, entries):
    if name in touched:
        if "+ ROUTED" in entry:
            fail(f"net {name} of the fix still has wiring")
        kept.append(entry)
    else:
        text, count = as_special(entry, widths, rules)
        held.append(text)
        shapes += count
special_start, special_end = section(block, "SPECIALNETS")
specials = block[special_start.end():special_end + 1]
special_count = int(special_start.group(1)) + len(held)
output = (block[:special_start.start()] + f"SPECIALNETS {special_count} ;\n" + specials + "".join(held)
          + block[special_end + 1:start.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + block[end + 1:])
Path(arguments.output).write_text(output)
print(f"held {len(held)} nets as {shapes} special shapes, {len(kept)} nets left to route")
