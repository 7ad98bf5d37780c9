#!/usr/bin/env python3
# ============================================================================
# eq_dropped.py: instances the equivalence proof left out, by kind
# ============================================================================

import argparse
import gzip
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="JSON report of the proof")
parser.add_argument("--netlist", required=True, help="netlist that was proved")
parser.add_argument("--output", help="report file, besides standard output")
arguments = parser.parse_args()


def fail(message):
    raise SystemExit(f"FAIL eq_dropped: {message}")


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"

# ----------------------------------------------------------------------------
# Report of the proof
# ----------------------------------------------------------------------------

try:
    report = json.loads(Path(arguments.report).read_text())
except (OSError, ValueError) as error:
    fail(f"{arguments.report} is not readable: {error}")

try:
    designs = report["designs"]
    candidate = next(design for design in designs if design["role"] == "candidate")
    position = designs.index(candidate)
    checker_count = int(report["counted"]["instances_dropped"][position])
    libraries = list(report["libraries"]["liberty"])
    top = candidate["top"]
except (KeyError, TypeError, ValueError, IndexError, StopIteration) as error:
    fail(f"{arguments.report} gives no count of dropped instances of the candidate ({error!r})")

# A report may name some dropped instances, as a run that stops at the first
# one does. Names are taken from there and checked against the netlist.
named = {}
for reason in report.get("reasons") or []:
    for text in [reason.get("detail", "")] + list(reason.get("objects") or []):
        if "dropped" not in text:
            continue
        found = re.search(r"instance (\S+) \((\S+)\)", text)
        if found:
            named[found.group(1)] = found.group(2)

# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

# Each cell's text runs to the next cell, which is enough for pin directions
# and state groups since cells are not nested.
cells = {}
for library in libraries:
    opener = gzip.open if library.endswith(".gz") else open
    try:
        with opener(library, "rt", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"library {library} is not readable: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M))
    if not heads:
        fail(f"library {library} holds no cell")
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        body = text[head.end():end]
        outputs = set()
        pins = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body))
        for number, pin in enumerate(pins):
            stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():stop])
            if direction and direction.group(1) in ("output", "inout"):
                outputs.add(pin.group(1))
        cells[head.group(1)] = {
            "outputs": outputs,
            "sequential": bool(re.search(r"\b(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)),
            "memory": bool(re.search(r"\bmemory\s*\(|\bis_macro_cell\s*:\s*true", body)),
        }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

try:
    source = Path(arguments.netlist).read_text()
except OSError as error:
    fail(f"{arguments.netlist} is not readable: {error}")
source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
source = re.sub(r"//[^\n]*", "", source)

modules = {}
for found in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", source, re.S):
    modules[found.group(1).strip()] = found.group(2)
if top not in modules:
    fail(f"{arguments.netlist} has no module {top}")

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
            "parameter", "localparam", "specify", "endspecify"}


def split_connections(text, where):
    connections = {}
    position = 0
    while True:
        pin = re.compile(rf"\.\s*({IDENTIFIER})\s*\(").search(text, position)
        if not pin:
            break
        depth, index = 1, pin.end()
        while depth and index < len(text):
            if text[index] == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        if depth:
            fail(f"{where}: connection of pin {pin.group(1)} is not closed")
        connections[pin.group(1).strip()] = text[pin.end():index - 1].strip()
        position = index
    return connections


# Bits are keyed by name and index, a scalar by its name alone. A bus that is
# named whole or by a range counts as read on every bit, so no proof rests on
# such a reference.
def net_bits(expression):
    bits = []
    for found in re.finditer(rf"({IDENTIFIER})\s*(\[\s*(\d+)\s*(:\s*\d+\s*)?\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+", expression):
        if not found.group(1):
            continue
        name = found.group(1).strip()
        if found.group(2) and not found.group(4):
            bits.append((name, int(found.group(3))))
        else:
            bits.append((name, None))
    return bits


statements = [statement.strip() for statement in modules[top].split(";")]
ports = set()
vectors = set()
for statement in statements:
    declared = re.match(r"(input|output|inout|wire|reg|tri)\b\s*(?:\b(?:wire|reg)\b)?\s*(\[[^\]]*\])?(.*)", statement, re.S)
    if not declared:
        continue
    names = {name.strip() for name in declared.group(3).split(",")}
    if declared.group(1) in ("input", "output", "inout"):
        ports.update(names)
    if declared.group(2):
        vectors.update(names)

instances = {}
references = defaultdict(list)
whole = set()
for statement in statements:
    if not statement:
        continue
    word = re.match(r"[\w$]+", statement)
    if word and word.group(0) in KEYWORDS:
        if word.group(0) == "assign":
            for name, bit in net_bits(statement[len("assign"):]):
                references[(name, bit)].append(("assign", ""))
                if bit is None and name in vectors:
                    whole.add(name)
        continue
    found = re.match(rf"({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
    if not found:
        if statement.startswith("(") or re.match(r"\)", statement):
            continue
        fail(f"{arguments.netlist}: statement not read: {statement[:120]}")
    master, name = found.group(1).strip(), found.group(2).strip()
    connections = split_connections(found.group(3), f"{arguments.netlist}: instance {name}")
    if name in instances:
        fail(f"{arguments.netlist}: instance {name} twice")
    instances[name] = {"master": master, "connections": connections}
    for pin, expression in connections.items():
        for net, bit in net_bits(expression):
            references[(net, bit)].append((name, pin))
            if bit is None and net in vectors:
                whole.add(net)

if not instances:
    fail(f"{arguments.netlist}: module {top} holds no instance")

# ----------------------------------------------------------------------------
# Dropped instances
# ----------------------------------------------------------------------------

# The count of the report is of instances whose type neither a library nor the
# netlist defines. The same rule gives their names here, and the report's own
# names join them.
dropped = {name for name, instance in instances.items()
           if instance["master"] not in cells and instance["master"] not in modules}
for name, master in sorted(named.items()):
    if name not in instances and "\\" + name in instances:
        name = "\\" + name
    if name not in instances:
        fail(f"the report names {name} ({master}) as dropped, and the netlist has no such instance")
    if instances[name]["master"] != master:
        fail(f"the report names {name} as a {master}, and the netlist as a {instances[name]['master']}")
    dropped.add(name)

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------


def kind_of(name, master):
    cell = cells.get(master, {})
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("TAPCELL"):
        return "tap"
    if re.match(r"(FILLER|FILL|DECAP)", master):
        return "fill"
    if re.match(r"TIE(HI|LO)", master):
        return "tie"
    if cell.get("memory") or re.search(r"regfile|sram", master, re.I):
        return "memory"
    if cell.get("sequential"):
        return "register"
    return "other"


def reader_of(net, bit, name, pin):
    if net in ports:
        return f"port {net}"
    if net in whole or (bit is None and net in vectors):
        return f"the whole bus {net}"
    for owner, owner_pin in references[(net, bit)]:
        if (owner, owner_pin) != (name, pin):
            return f"{owner}/{owner_pin}" if owner_pin else "an assign"
    return None


# An instance reaches nothing when no net on its outputs is read by another
# instance, an assign or a port. Without a library view every pin counts as
# an output, so a driven input is enough to leave it unproved.
def why_unread(name):
    instance = instances[name]
    cell = cells.get(instance["master"])
    pins = cell["outputs"] if cell else set(instance["connections"])
    if not pins:
        return False, "no output known"
    causes = []
    for pin in sorted(pins):
        expression = instance["connections"].get(pin, "")
        bits = net_bits(expression)
        if not bits:
            causes.append(f"output {pin} open")
            continue
        for net, bit in bits:
            reader = reader_of(net, bit, name, pin)
            if reader:
                return False, f"not proved: {pin} drives {expression}, read by {reader}"
        causes.append(f"output {pin} drives {expression}, which nothing reads")
    return True, ", ".join(causes)


kinds = Counter()
others = []
faults = []
for name in sorted(dropped):
    master = instances[name]["master"]
    kind = kind_of(name, master)
    kinds[kind] += 1
    if kind in ("spare", "tap", "fill", "tie"):
        continue
    unread, cause = why_unread(name)
    if kind == "other":
        others.append((name, master, cause))
    if kind in ("register", "memory"):
        faults.append(f"{kind} {name} ({master}) is dropped")
    elif not unread:
        faults.append(f"{name} ({master}) is dropped, and its output is not shown to be unread")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

total = sum(kinds.values())
if total != checker_count:
    faults.append(f"the kinds add up to {total}, and the report counts {checker_count}")

spares = sum(1 for name in instances if name.startswith("spare_"))
lines = [
    f"Report:  {arguments.report}",
    f"Netlist: {arguments.netlist} ({len(instances)} instances, {spares} spare)",
    f"Dropped instances counted by the report: {checker_count}, named by it: {len(named)}",
    "",
    f"{'kind':<10} {'count':>7}",
]
for kind in ("spare", "tap", "fill", "tie", "register", "memory", "other"):
    lines.append(f"{kind:<10} {kinds[kind]:>7}")
lines.append(f"{'total':<10} {total:>7}")
lines.append("")
masters = Counter(instances[name]["master"] for name in dropped)
lines.append("Masters: " + (", ".join(f"{master} {count}" for master, count in sorted(masters.items())) or "none"))
lines.append("")
lines.append(f"Other instances: {len(others)}")
for name, master, cause in others:
    lines.append(f"  {name:<40} {master:<28} {cause}")
lines.append("")
for fault in faults:
    lines.append(f"FAIL {fault}")
lines.append("FAIL eq_dropped" if faults else "PASS eq_dropped")

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
if arguments.output:
    Path(arguments.output).write_text(text)
sys.exit(1 if faults else 0)
