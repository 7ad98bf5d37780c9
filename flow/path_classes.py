#!/usr/bin/env python3
# ============================================================================
# path_classes.py: worst setup paths by unit and cause
# ============================================================================

import argparse
import re
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report_checks output, format full with input pins")
parser.add_argument("--classes", help="worst path of each class, from its own report")
parser.add_argument("--count", type=int, default=200, help="worst paths to class")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

PIN_LINE = re.compile(r"^\s*(\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
LATENCY = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack")
EXTERNAL = re.compile(r"(input|output) external delay")


def unit_of(name):
    return name.split("/")[0] if "/" in name else "top"


# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

def read_paths(report):
    return [parse(block) for block in Path(report).read_text().split("Startpoint: ")[1:]]


def parse(block):
    lines = block.splitlines()
    start = lines[0].split()[0]
    end = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
    group = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group: "))
    slack_lines = [SLACK.match(line) for line in lines]
    slacks = [float(match.group(1)) for match in slack_lines if match]
    if not slacks:
        raise SystemExit(f"no slack in the path from {start} to {end}")
    arrival_end = next(index for index, line in enumerate(lines) if "data arrival time" in line)

    latencies = [float(match.group(1)) for match in map(LATENCY.match, lines) if match]
    cells = []
    wire = 0.0
    cell_delay = 0.0
    external = ""
    previous_inst = None
    end_master = ""
    for line in lines[:arrival_end]:
        found = EXTERNAL.search(line)
        if found:
            external = found.group(1)
        match = PIN_LINE.match(line)
        if not match:
            continue
        delay = float(match.group(2))
        pin, master = match.group(4), match.group(5)
        end_master = master
        inst = pin.rsplit("/", 1)[0]
        if match.group(1) is None and inst != previous_inst and cells:
            wire += delay
        elif match.group(1) is not None or not cells:
            cell_delay += delay
            if not cells or cells[-1][0] != inst:
                cells.append((inst, master))
        previous_inst = inst
    if any(line.rstrip().endswith("(out)") for line in lines[:arrival_end]):
        external = "output"

    return {
        "start": start, "end": end, "group": group, "slack": slacks[-1],
        "cells": cells, "wire": wire, "cell_delay": cell_delay, "external": external,
        "end_master": end_master,
        "skew": latencies[1] - latencies[0] if len(latencies) >= 2 else 0.0,
    }


paths = read_paths(arguments.report)
paths.sort(key=lambda path: path["slack"])
paths = paths[:arguments.count]
if not paths:
    raise SystemExit("the report holds no path")


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def cause(path):
    start_master = path["cells"][0][1] if path["cells"] else ""
    end_name = path["end"]
    if path["external"] == "input" or "/" not in path["start"]:
        return "input port"
    if path["external"] == "output" or "/" not in end_name:
        return "output port"
    if start_master.startswith("fakeregfile"):
        return "register file output"
    if path["end_master"].startswith("fakeregfile"):
        return "register file input"
    if path["group"] == "path delay":
        return "clock crossing"
    if path["end_master"].startswith("ICG"):
        return "clock gate enable"
    total = path["wire"] + path["cell_delay"]
    if total > 0 and path["wire"] / total > 0.25:
        return "wire and distance"
    return "logic depth"


def unit(path):
    name = path["end"] if "/" in path["end"] else path["start"]
    return unit_of(name)


table = defaultdict(list)
for path in paths:
    table[(unit(path), cause(path))].append(path)

rows = []
for (unit_name, cause_name), members in table.items():
    logic = [cell for path in members for cell in path["cells"][1:]]
    lvt = sum(1 for _, master in logic if master.endswith("_L"))
    adders = sum(1 for _, master in logic if master.startswith(("FA", "HA", "MAJ")))
    rows.append((
        min(path["slack"] for path in members), unit_name, cause_name, len(members),
        sum(len(path["cells"]) for path in members) / len(members),
        100.0 * lvt / max(len(logic), 1), 100.0 * adders / max(len(logic), 1),
        sum(100.0 * path["wire"] / max(path["wire"] + path["cell_delay"], 1e-9) for path in members) / len(members),
        sum(path["skew"] for path in members) / len(members),
    ))
rows.sort()

with open(arguments.output, "w") as output:
    output.write(f"{len(paths)} worst setup paths at SS, one an endpoint, from {arguments.report}\n")
    output.write(f"worst slack {paths[0]['slack']:.1f} ps, best of those classed {paths[-1]['slack']:.1f} ps\n\n")
    output.write(f"{'unit':<14} {'cause':<22} {'paths':>5} {'worst_ps':>9} {'cells':>6} "
                 f"{'lvt_%':>6} {'adder_%':>8} {'wire_%':>7} {'skew_ps':>8}\n")
    for worst, unit_name, cause_name, count, depth, lvt, adders, wire, skew in rows:
        output.write(f"{unit_name:<14} {cause_name:<22} {count:>5} {worst:>9.1f} {depth:>6.1f} "
                     f"{lvt:>6.1f} {adders:>8.1f} {wire:>7.1f} {skew:>8.1f}\n")
    output.write("\nworst path of each class above\n")
    for worst, unit_name, cause_name, *_ in rows:
        path = min(table[(unit_name, cause_name)], key=lambda member: member["slack"])
        output.write(f"{unit_name:<14} {cause_name:<22} {path['slack']:>7.1f}  {path['start']} -> {path['end']}\n")

    if arguments.classes:
        others = read_paths(arguments.classes)
        if not others:
            raise SystemExit(f"{arguments.classes} holds no path")
        worst = {}
        for path in others:
            kind = cause(path)
            if kind not in worst or path["slack"] < worst[kind]["slack"]:
                worst[kind] = path
        output.write("\nworst path of each class over all endpoints\n")
        for kind, path in sorted(worst.items(), key=lambda item: item[1]["slack"]):
            output.write(f"{kind:<22} {path['slack']:>7.1f}  {path['start']} -> {path['end']}\n")
