#!/usr/bin/env python3
# ============================================================================
# lef_compare.py: pins of two LEF abstracts side by side
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"FAIL lef_compare: {path} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\w+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            raise SystemExit(f"FAIL lef_compare: pin {name} of {path} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "",
            "shapes": shapes,
        }
    if not pins:
        raise SystemExit(f"FAIL lef_compare: {path} has no pin")
    return width, height, pins


def edge_of(shape, width, height):
    layer, lx, ly, ux, uy = shape
    if abs(lx) < 1e-6:
        return "west"
    if abs(ux - width) < 1e-6:
        return "east"
    if abs(uy - height) < 1e-6:
        return "north"
    if abs(ly) < 1e-6:
        return "south"
    return "inside"


def signal_view(width, height, pins):
    view = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, lx, ly, ux, uy = pin["shapes"][0]
        edge = edge_of(pin["shapes"][0], width, height)
        along = (ly + uy) / 2 if edge in ("west", "east") else (lx + ux) / 2
        view[name] = (pin["direction"], layer, edge, along)
    return view


def edge_order(view):
    order = {}
    for name, (direction, layer, edge, along) in view.items():
        order.setdefault(edge, []).append((along, name))
    return {edge: [name for along, name in sorted(names)] for edge, names in order.items()}


def supply_view(pins):
    view = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            view[name] = (pin["direction"], pin["use"], sorted({shape[0] for shape in pin["shapes"]}),
                          len(pin["shapes"]))
    return view

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

before_width, before_height, before_pins = read_abstract(arguments.before)
after_width, after_height, after_pins = read_abstract(arguments.after)
before = signal_view(before_width, before_height, before_pins)
after = signal_view(after_width, after_height, after_pins)

faults = []
if sorted(before) != sorted(after):
    faults.append(f"signal pins differ: {sorted(set(before) ^ set(after))[:5]}")
for name in sorted(set(before) & set(after)):
    if before[name][:3] != after[name][:3]:
        faults.append(f"{name} {before[name][:3]} against {after[name][:3]}")

before_order = edge_order(before)
after_order = edge_order(after)
for edge in sorted(set(before_order) | set(after_order)):
    if before_order.get(edge) != after_order.get(edge):
        faults.append(f"pin order on the {edge} edge differs")

# Every east pin lies on the layer and track of its west partner.
for name, (direction, layer, edge, along) in after.items():
    if edge != "west":
        continue
    partner = name.replace("bus_in", "bus_out").replace("ring_in", "ring_out")
    if partner not in after or after[partner][1] != layer or abs(after[partner][3] - along) > 1e-6:
        faults.append(f"{name} and {partner} do not pair")

before_supply = supply_view(before_pins)
after_supply = supply_view(after_pins)
if sorted(before_supply) != sorted(after_supply):
    faults.append(f"supply pins differ: {sorted(before_supply)} against {sorted(after_supply)}")
for name in sorted(set(before_supply) & set(after_supply)):
    if before_supply[name][:3] != after_supply[name][:3]:
        faults.append(f"supply pin {name} {before_supply[name][:3]} against {after_supply[name][:3]}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lines = [
    f"{'':24} {'before':>22} {'after':>22}",
    f"{'outline (um)':24} {before_width:>10.3f} x {before_height:<9.3f} {after_width:>10.3f} x {after_height:<9.3f}",
    f"{'signal pins':24} {len(before):>22} {len(after):>22}",
]
for edge in ("west", "east", "north", "south"):
    names_before = before_order.get(edge, [])
    names_after = after_order.get(edge, [])
    span_before = [before[name][3] for name in names_before]
    span_after = [after[name][3] for name in names_after]
    text_before = f"{len(names_before)} at {min(span_before):.3f}-{max(span_before):.3f}" if names_before else "none"
    text_after = f"{len(names_after)} at {min(span_after):.3f}-{max(span_after):.3f}" if names_after else "none"
    lines.append(f"{edge + ' pins (um along)':24} {text_before:>22} {text_after:>22}")
for name in sorted(after_supply):
    direction, use, layers, count = after_supply[name]
    count_before = before_supply.get(name, ("", "", [], 0))[3]
    lines.append(f"{name + ' ' + '/'.join(layers) + ' shapes':24} {count_before:>22} {count:>22}")
moved = sum(1 for name in set(before) & set(after) if abs(before[name][3] - after[name][3]) > 1e-6)
lines.append(f"{'signal pins moved':24} {'':>22} {moved:>22}")

verdict = "FAIL" if faults else "PASS"
summary = (f"{verdict} lef_compare: {len(after)} signal pins and {len(after_supply)} supply pins, names, directions, "
           f"layers, edges, order and pairing {'differ' if faults else 'the same'}")
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines + faults + [summary]) + "\n")
print("\n".join(lines + faults[:10] + [summary]))
sys.exit(1 if faults else 0)
