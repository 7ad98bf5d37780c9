#!/usr/bin/env python3
# ============================================================================
# drc_screen.py: DRC seeds that reach windows not yet judged
# ============================================================================

import argparse
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

from patch_files import cut_centre

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

windows_command = commands.add_parser("windows", help="windows judged by finished or cut draws")
windows_command.add_argument("--def", dest="def_file", required=True, help="DEF of the block")
windows_command.add_argument("folders", nargs="+", help="draw folder")

screen_command = commands.add_parser("screen", help="start draws and keep those that reach a wanted window")
screen_command.add_argument("--def", dest="def_file", required=True, help="DEF of the block")
screen_command.add_argument("--config", required=True, help="sign-off configuration")
screen_command.add_argument("--report", required=True, help="DRC window report with the windows not judged")
screen_command.add_argument("--out", required=True, help="folder prefix, the seed is appended")
screen_command.add_argument("--seeds", required=True, help="FIRST-LAST")
screen_command.add_argument("--draws", type=int, default=2, help="draws running at once")
screen_command.add_argument("--threads", type=int, default=4, help="threads of each draw")
screen_command.add_argument("--minutes", type=float, default=240.0, help="no draw is started after this")
screen_command.add_argument("--log", required=True)

parser.add_argument("--window-um", type=float, default=10.0)
arguments = parser.parse_args()


# ----------------------------------------------------------------------------
# Window grid
# ----------------------------------------------------------------------------

def read_die(path):
    """(left, bottom, right, top) in um from the DEF header."""
    units = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                if units is None:
                    sys.exit(f"{path}: DIEAREA ahead of UNITS")
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return tuple(value / units for value in numbers[:4])
            elif line.startswith("COMPONENTS"):
                break
    sys.exit(f"{path}: no DIEAREA")


left, bottom, right, top = read_die(arguments.def_file)
columns = math.ceil((right - left) / arguments.window_um)
lines = math.ceil((top - bottom) / arguments.window_um)
width, height = (right - left) / columns, (top - bottom) / lines

# The sign-off cuts 36 windows, or a fifth of the die's if that is more.
window_count = max(36, math.ceil(columns * lines / 5))


def window_at(x, y):
    column = max(0, min(columns - 1, int((x - left) // width)))
    line = max(0, min(lines - 1, int((y - bottom) // height)))
    return column, line


# ----------------------------------------------------------------------------
# Windows of a draw
# ----------------------------------------------------------------------------

def window_of(path):
    return window_at(*cut_centre(path))


def draw_windows(folder):
    """Windows of a draw whose cuts are all written; exits on a missing or doubled one."""
    cuts = Path(folder, "drc")
    paths = [cuts / f"window{index}.gds" for index in range(window_count)]
    missing = [path.name for path in paths if not path.is_file()]
    if missing:
        raise SystemExit(f"{cuts}: {len(missing)} of {window_count} window files missing ({', '.join(missing[:4])})")
    extra = {path.name for path in cuts.glob("window*.gds")} - {path.name for path in paths}
    if extra:
        raise SystemExit(f"{cuts}: window files beyond {window_count} ({', '.join(sorted(extra))})")
    found = {window_of(path) for path in paths}
    if len(found) != window_count:
        raise SystemExit(f"{cuts}: {window_count} window files map to {len(found)} windows")
    return found


def format_windows(windows):
    return " ".join(f"({column},{line})" for column, line in sorted(windows))


if arguments.command == "windows":
    for folder in arguments.folders:
        found = draw_windows(folder)
        print(f"{folder:<44} {len(found):>3}  {format_windows(found)}")
    sys.exit(0)


# ----------------------------------------------------------------------------
# Wanted windows
# ----------------------------------------------------------------------------

def read_report(path):
    """(seeds in the report, changed windows it lists as not judged)."""
    if not Path(path).is_file():
        sys.exit(f"{path} does not exist; build the DRC window report first")
    text = Path(path).read_text()
    heading = re.search(r"^changed windows not judged\s+(\d+)\n", text, re.M)
    if not heading:
        sys.exit(f"{path} lists no changed windows not judged")
    listed = re.findall(r"^\s+column\s+(\d+)\s+line\s+(\d+)", text[heading.end():], re.M)
    wanted = {(int(column), int(line)) for column, line in listed}
    if len(wanted) != int(heading.group(1)):
        sys.exit(f"{path} counts {heading.group(1)} windows not judged and lists {len(wanted)}")
    # The table of draws ends at the first blank line, and is empty before
    # any draw
    table = text.split("changed judged\n", 1)[1].lstrip("\n").split("\n\n", 1)[0]
    seeds = {int(row.split()[0]) for row in table.splitlines() if re.match(r"\s*\d+\s", row)}
    return seeds, wanted


reported, wanted = read_report(arguments.report)
log = open(arguments.log, "a")


def say(text):
    line = f"{time.strftime('%H:%M:%S')} {text}"
    print(line, flush=True)
    log.write(line + "\n")
    log.flush()


# Draws kept by an earlier screening and finished since the report was built
# have judged their windows already.
for folder in sorted(Path(arguments.out).parent.glob(Path(arguments.out).name + "*")):
    seed = folder.name[len(Path(arguments.out).name):]
    if seed.isdigit() and int(seed) not in reported and (folder / "report.json").is_file():
        reached = draw_windows(folder) & wanted
        wanted -= reached
        say(f"seed {seed} finished outside the report, reaches {format_windows(reached) or 'none'}")

first, last = (int(value) for value in arguments.seeds.split("-"))
say(f"{arguments.config}: seeds {first} to {last}, wanted {format_windows(wanted)}")


# ----------------------------------------------------------------------------
# Draws
# ----------------------------------------------------------------------------

# A draw is started in its own session, so that stopping it also stops the
# deck's KLayout processes.
def start(seed):
    folder = Path(f"{arguments.out}{seed}")
    command = ["signoff", "run", arguments.config, "--only", "drc", "--seed", str(seed),
               "-j", str(arguments.threads), "--out", str(folder)]
    output = open(f"{folder}.screen.log", "w")
    process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
    return {"seed": seed, "folder": folder, "process": process, "output": output, "kept": False}


def session_members(session):
    members = []
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[3]) == session and fields[0] != "Z":
            members.append(int(entry.name))
    return members


def signal_session(session, number):
    for member in session_members(session):
        try:
            os.kill(member, number)
        except ProcessLookupError:
            pass


def session_ended(process, session, seconds):
    for _ in range(seconds):
        process.poll()
        if not session_members(session):
            return True
        time.sleep(1)
    return False


# The deck runs each window in a process group of its own, so the whole
# session of the draw is stopped and waited for before its folder is removed.
def stop(draw):
    session = draw["process"].pid
    for number in (signal.SIGTERM, signal.SIGKILL):
        signal_session(session, number)
        if session_ended(draw["process"], session, 60):
            break
    else:
        raise SystemExit(f"seed {draw['seed']}: processes of session {session} outlive SIGKILL")
    draw["process"].wait()
    draw["output"].close()
    shutil.rmtree(draw["folder"], ignore_errors=True)
    if draw["folder"].exists():
        raise SystemExit(f"{draw['folder']} could not be removed")
    Path(f"{draw['folder']}.screen.log").unlink()


def drc_status(folder):
    report = folder / "report.json"
    if not report.is_file():
        return "missing"
    return json.loads(report.read_text()).get("checks", {}).get("drc", {}).get("status", "missing")


# The cuts are all written before the deck starts on the first of them.
def cut(draw):
    cuts = draw["folder"] / "drc"
    return cuts.is_dir() and any(cuts.glob("window*.log")) \
        and len(list(cuts.glob("window*.gds"))) >= window_count


# ----------------------------------------------------------------------------
# Screening
# ----------------------------------------------------------------------------

deadline = time.time() + arguments.minutes * 60
seeds = list(range(first, last + 1))
running, kept, failed, screened = [], [], [], 0


# Draws not kept are stopped if the screening itself stops early.
def stop_screening(number, frame):
    raise SystemExit(f"stopped by signal {number}")


signal.signal(signal.SIGTERM, stop_screening)
try:
    while running or (seeds and wanted and time.time() < deadline):
        while seeds and wanted and time.time() < deadline and len(running) < arguments.draws:
            seed = seeds.pop(0)
            if Path(f"{arguments.out}{seed}").exists():
                say(f"seed {seed} skipped, its folder exists")
                continue
            running.append(start(seed))

        time.sleep(10)

        for draw in list(running):
            seed, status = draw["seed"], draw["process"].poll()
            if status is not None:
                running.remove(draw)
                draw["output"].close()
                if not draw["kept"]:
                    failed.append(seed)
                    say(f"seed {seed} ended with status {status} before its windows were cut")
                elif status != 0 or drc_status(draw["folder"]) != "pass":
                    failed.append(seed)
                    say(f"seed {seed} ended with status {status}, see {draw['folder']}.screen.log")
                else:
                    say(f"seed {seed} ran to its end, drc passed")
                continue
            if draw["kept"] or not cut(draw):
                continue
            found = draw_windows(draw["folder"])
            screened += 1
            reached = found & wanted
            if reached:
                draw["kept"] = True
                kept.append(seed)
                wanted -= reached
                say(f"seed {seed} kept, reaches {format_windows(reached)}; still wanted {format_windows(wanted) or 'none'}")
            else:
                running.remove(draw)
                stop(draw)
                say(f"seed {seed} stopped, reaches none")
finally:
    for draw in [draw for draw in running if not draw["kept"]]:
        running.remove(draw)
        stop(draw)
        say(f"seed {draw['seed']} stopped unscreened")

say(f"screened {screened}, kept {' '.join(map(str, kept)) or 'none'}, still wanted {format_windows(wanted) or 'none'}")
if failed:
    sys.exit(f"draws of seeds {' '.join(map(str, failed))} failed")
