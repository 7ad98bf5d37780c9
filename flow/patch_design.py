#!/usr/bin/env python3
# ============================================================================
# patch_design.py: design description of the patched copy
# ============================================================================

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True, help="folder of the patched copy")
parser.add_argument("--output", required=True)
parser.add_argument("--period-ns", type=float, help="core clock period of a speed grade")
parser.add_argument("--sdc", nargs="+", help="functional constraints of a speed grade")
arguments = parser.parse_args()

copy = Path(arguments.copy)
design = json.loads((copy / "design.json").read_text())

# Sources and bench files move into the copy; data stays in the checkout
design["files"] = [str(copy / name) for name in design["files"]]
design["inc"] = [str(copy / name) for name in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [str(copy / name) for name in bench["files"]]
bench["inc"] = [str(copy / name) for name in bench.get("inc", [])]

# A speed grade runs the core clock, the first, at its own period
if arguments.period_ns is not None:
    core = design["clocks"][0]
    core["period_ns"] = arguments.period_ns
    core["target_ns"] = arguments.period_ns
if arguments.sdc is not None:
    design["flow"]["sdc"] = arguments.sdc

for name in design["files"] + bench["files"]:
    if not Path(name).is_file():
        raise SystemExit(f"{name} is not in the patched copy")

Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
