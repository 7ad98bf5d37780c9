#!/usr/bin/env python3
# ============================================================================
# patch_cones.py: changed registers and their new fan-in cones
# ============================================================================

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="connection list of the released netlist")
parser.add_argument("--patched", required=True, help="connection list of the patched netlist")
parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--output", required=True, help="cone table for the layout step")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_functions(paths):
    """{cell: {output pin: function}} for logic cells; a set of state cells."""
    functions, state = {}, set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body):
                state.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[name] = pins
            elif re.search(r"\bpin\s*\(", body):
                state.add(name)
    return functions, state


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        raise SystemExit(f"function '{text}' can't be read")
    return compile(expression, text, "eval")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.masters = {}
        self.pins = defaultdict(dict)
        self.directions = {}
        self.driver = {}
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port" and len(fields) == 5:
                    self.ports[fields[1]] = (fields[3], fields[4])
                    if fields[3] == "INPUT" and fields[4] != "-":
                        self.driver[fields[4]] = ("port", fields[1])
                elif fields[0] == "cell" and len(fields) == 3:
                    self.masters[fields[1]] = fields[2]
                elif fields[0] == "pin" and len(fields) == 5:
                    _, inst, pin, direction, net = fields
                    self.pins[inst][pin] = net
                    self.directions[(inst, pin)] = direction
                    if direction == "OUTPUT" and net != "-":
                        self.driver[net] = (inst, pin)
                else:
                    raise SystemExit(f"{path}:{number}: line not understood")


released = Netlist(arguments.released)
patched = Netlist(arguments.patched)
functions, state_cells = read_functions(arguments.lib)
compiled = {(cell, pin): compile_function(text) for cell, pins in functions.items() for pin, text in pins.items()}

for netlist, label in ((released, "released"), (patched, "patched")):
    unknown = {master for master in netlist.masters.values() if master not in functions and master not in state_cells}
    if unknown:
        raise SystemExit(f"{label} netlist: no Liberty function for {', '.join(sorted(unknown))}")


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------

# Every register, memory and clock gate is a boundary. A register's outputs
# come from one random state keyed by its name, so that a register that
# changed its output pin still matches. Ports and memory outputs are random
# by name.
mask = (1 << arguments.patterns) - 1
source = random.Random(arguments.seed)
leaf_values = {}


def leaf(key):
    if key not in leaf_values:
        leaf_values[key] = source.getrandbits(arguments.patterns)
    return leaf_values[key]


def is_logic(netlist, inst):
    return netlist.masters[inst] in functions


def boundary_value(netlist, inst, pin):
    master = netlist.masters[inst]
    if master.startswith(("DFF", "SDF")):
        value = leaf(("register", inst))
        return value ^ mask if pin.startswith("QN") else value
    return leaf(("output", inst, pin))


def simulate(netlist):
    values = {}

    def net_value(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                values[net] = leaf(("undriven", net))
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                values[net] = leaf(("port", pin))
                stack.pop()
                continue
            if not is_logic(netlist, inst):
                values[net] = boundary_value(netlist, inst, pin)
                stack.pop()
                continue
            inputs = {name: other for name, other in netlist.pins[inst].items()
                      if netlist.directions[(inst, name)] == "INPUT"}
            missing = [other for other in inputs.values() if other != "-" and other not in values]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit(f"combinational loop through {inst}")
                stack.extend(missing)
                continue
            scope = {name: (values[other] if other != "-" else 0) for name, other in inputs.items()}
            master = netlist.masters[inst]
            for output in functions[master]:
                text = functions[master][output].strip()
                result = mask if text == "1" else eval(compiled[(master, output)], {}, scope)
                out_net = netlist.pins[inst].get(output, "-")
                if out_net != "-":
                    values[out_net] = result & mask
            if net not in values:
                raise SystemExit(f"{net} is driven by {inst}.{pin}, which has no function")
            stack.pop()
        return values[start]

    return net_value


def endpoints(netlist):
    """{(instance, pin) or ('port', name): net} for every boundary input and output port."""
    found = {}
    for inst, master in netlist.masters.items():
        if master in functions:
            continue
        for pin, net in netlist.pins[inst].items():
            if netlist.directions[(inst, pin)] == "INPUT" and net != "-":
                found[(inst, pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and net != "-":
            found[("port", name)] = net
    return found


released_value, patched_value = simulate(released), simulate(patched)
released_ends, patched_ends = endpoints(released), endpoints(patched)

lost = sorted(set(released_ends) - set(patched_ends))
if lost:
    raise SystemExit(f"the patched netlist lacks {len(lost)} endpoints, the first {lost[0]}")

changed = []
for key in sorted(patched_ends):
    if key not in released_ends:
        changed.append((key, "new"))
    elif patched_value(patched_ends[key]) != released_value(released_ends[key]):
        changed.append((key, "differs"))

for (inst, pin), why in changed:
    if inst == "port":
        raise SystemExit(f"output port {pin} changed, which the layout step does not carry")
    if why == "new":
        raise SystemExit(f"{inst}.{pin} is new in the patched netlist, which the layout step does not carry")


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

cone = []
seen = set()
leaves = set()
for (inst, pin), _ in changed:
    stack = [patched.pins[inst][pin]]
    while stack:
        net = stack.pop()
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"{net} in the cone of {inst}.{pin} has no driver")
        owner, out = driver
        if owner == "port" or not is_logic(patched, owner):
            leaves.add(driver)
            continue
        if owner in seen:
            continue
        seen.add(owner)
        cone.append(owner)
        for name, other in patched.pins[owner].items():
            if patched.directions[(owner, name)] == "INPUT":
                if other == "-":
                    raise SystemExit(f"{owner}.{name} in the cone is unconnected")
                stack.append(other)

# Nets inside the cone are numbered. A pin on a leaf names the register,
# memory or port that drives it.
cone_nets = {}
for inst in cone:
    for name, net in patched.pins[inst].items():
        if patched.directions[(inst, name)] == "OUTPUT" and net != "-":
            cone_nets.setdefault(net, len(cone_nets))


def reference(net):
    if net in cone_nets:
        return f"net\t{cone_nets[net]}"
    owner, out = patched.driver[net]
    if owner == "port":
        return f"port\t{out}"
    return f"leaf\t{owner}\t{out}"


with open(arguments.output, "w") as table:
    for index, inst in enumerate(cone):
        table.write(f"cell\t{index}\t{inst}\t{patched.masters[inst]}\n")
        for name, net in sorted(patched.pins[inst].items()):
            if net == "-":
                continue
            table.write(f"pin\t{index}\t{name}\t{reference(net)}\n")
    for (inst, pin), _ in changed:
        table.write(f"endpoint\t{inst}\t{pin}\t{reference(patched.pins[inst][pin])}\n")

registers = sorted({inst for (inst, _), _ in changed})
with open(arguments.report, "w") as report:
    report.write(f"{'patterns':<28} {arguments.patterns:>8}\n")
    report.write(f"{'endpoints compared':<28} {len(patched_ends):>8}\n")
    report.write(f"{'endpoints changed':<28} {len(changed):>8}\n")
    report.write(f"{'cone cells':<28} {len(cone):>8}\n")
    report.write(f"{'cone leaves':<28} {len(leaves):>8}\n")
    report.write("\nchanged endpoints\n")
    for (inst, pin), why in changed:
        report.write(f"  {inst}.{pin} ({why})\n")
    cells = defaultdict(int)
    for inst in cone:
        cells[re.sub(r"_ASAP7_75t_\w+$", "", patched.masters[inst])] += 1
    report.write("\ncone cells by type\n")
    for name, count in sorted(cells.items(), key=lambda item: -item[1]):
        report.write(f"  {name:<20} {count:>6}\n")

print(open(arguments.report).read(), end="")
if not changed:
    sys.exit("no endpoint changed, so the patch would carry nothing")
