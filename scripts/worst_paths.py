"""Excerpt of the worst paths of each level and of flat timing.

Reads the sessions of scripts/worst_paths.tcl in WORK: for each level (cpr_tile, cpr_top,
flat), mode (func, shift) and corner (SS for setup, FF for hold), the session record
LEVEL_MODE_CORNER.txt and its expanded path report LEVEL_MODE_CORNER.rpt. Reads every
input file that a record names, for its size and sha256, and the report.json of each
sign-off run given by --signoff, for the sha256 that the run recorded of the same files
and for its worst slack of each mode and corner. Reads the sign-off run's timing report
of each mode and corner (timing/MODE/CORNER/setup.rpt or hold.rpt, in ns) for its worst
paths, and the flat-timing part's summaries and path reports in --flat-timing
(MODE_corner/summary.txt, setup_paths.txt, hold_paths.txt, in ps) for flat timing.
Writes OUT/LEVEL.txt for each level: the sessions with their timer and the figure that
each was compared with, the files read, the five worst setup paths at SS and hold paths
at FF in functional mode, and the worst of each in scan shift. Each path has its
startpoint, endpoint, slack, the cells on its data path, the data path's cell and wire
delay, and the clock arrival at the launching and capturing register. Prints the line of
worst figures of each level.

Exits 1, and leaves no excerpt of the level, when a record or report is missing, a report
line can't be read, the parts of a path do not add up to its arrival, the worst path in a
report is not the session's worst slack, an input differs from the file that its sign-off
run recorded, a tile view is not the one that the top's sign-off recorded, the worst slack
differs from sign-off's figure (report.json where it holds it, else the worst slack of the
sign-off timing report; for flat timing, the flat-timing part's summary) by more than
0.1 ps, or the worst path is not one of the worst paths of that report.

    python3 scripts/worst_paths.py --work DIR --out DIR [--levels cpr_tile cpr_top flat]
        [--signoff cpr_tile=build/signoff/cpr_tile/report.json ...] [--flat-timing build/signoff/flat]
"""

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

LEVELS = ("cpr_tile", "cpr_top", "flat")
# Session, check and how many paths of it the excerpt keeps
SECTIONS = (
    ("func", "SS", "setup", 5),
    ("func", "FF", "hold", 5),
    ("shift", "SS", "setup", 1),
    ("shift", "FF", "hold", 1),
)
MODE_NAMES = {"func": "functional mode", "shift": "scan shift"}
ROLES = ("netlist", "parasitics", "view", "constraints")
# Rounding of the report's values (three digits) over a path of many rows
TOLERANCE_PS = 0.05
# Largest difference from sign-off's worst slack of a mode and corner
MATCH_PS = 0.1
# Leading columns of a pin row: slew, delay and time, after fanout and capacitance at a driver
PIN_ROW = re.compile(r"^\s*(?P<numbers>(?:-?\d+\.\d+\s+){3}|-?\d+\s+(?:-?\d+\.\d+\s+){4})"
                     r"(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^()]+)\)\s*$")
TEXT_ROW = re.compile(r"^\s*(?P<numbers>(?:-?\d+\.\d+\s+){1,2})(?:[\^v]\s+)?(?P<text>\S.*?)\s*$")
# The timer's note, printed into a report, that two clocks have no common period: clk and
# pclk are asynchronous, and only bounded crossings join them.
PERIOD_NOTE = re.compile(r"^(?:Warning:? 1010:?|\[WARNING STA-1010\]) No common period was found between clocks \S+ and \S+\.$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCK_LATENCY = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)")
CHECKS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
          "library recovery time", "library removal time", "clock gating setup time", "clock gating hold time",
          "output external delay", "max_delay", "min_delay")


class ReportError(Exception):
    pass


def number_list(text):
    return [float(value) for value in text.split()]


def read_row(line):
    """A report row as (kind, values, name, cell): kind 'pin' or 'text'."""
    found = PIN_ROW.match(line)
    if found:
        return "pin", number_list(found.group("numbers")), found.group("pin"), found.group("cell")
    found = TEXT_ROW.match(line)
    if found:
        return "text", number_list(found.group("numbers")), found.group("text"), None
    raise ReportError(f"unread line: {line.strip()}")


def read_object(lines, at, label):
    """Name and description of a Startpoint or Endpoint line, which may wrap."""
    found = re.match(rf"^{label}: (\S+)(?: \((.*)\))?\s*$", lines[at])
    if not found:
        raise ReportError(f"unread line: {lines[at].strip()}")
    name, description = found.group(1), found.group(2)
    at += 1
    if description is None and at < len(lines):
        wrapped = re.match(r"^\s+\((.*)\)\s*$", lines[at])
        if wrapped:
            description = wrapped.group(1)
            at += 1
    if description is None:
        raise ReportError(f"{label} {name} has no description")
    return name, description, at


def split_paths(text):
    """Blocks of lines, one a path."""
    blocks = []
    for line in text.splitlines():
        if PERIOD_NOTE.match(line):
            continue
        if line.startswith("Startpoint: "):
            blocks.append([])
        if blocks:
            blocks[-1].append(line)
        elif line.strip():
            raise ReportError(f"unread line ahead of the first path: {line.strip()}")
    return blocks


def launch_side(rows, start):
    """Launch clock arrival, delay outside the block, and the data path's cells, cell
    delay and wire delay. The data path is what follows the launching register's clock
    pin, or an input port's external delay."""
    edge_time = 0.0
    for kind, values, name, cell in rows:
        if kind == "text" and CLOCK_EDGE.match(name):
            edge_time = values[-1]
            break
    external = [index for index, row in enumerate(rows) if row[0] == "text" and row[2] == "input external delay"]
    if external:
        index = external[0]
        outside = rows[index][1][0]
        clock_pin = None
        for kind, values, name, cell in rows[:index]:
            if kind == "pin":
                clock_pin = name
    else:
        index = next((index for index, row in enumerate(rows)
                      if row[0] == "pin" and row[2].startswith(start + "/")), None)
        if index is None:
            raise ReportError(f"no clock pin of the startpoint {start}")
        outside = None
        clock_pin = rows[index][2]
    start_time = rows[index][1][-1]
    latency = start_time - edge_time - (outside or 0.0)
    for kind, values, name, cell in rows[:index]:
        if kind == "text" and not CLOCK_EDGE.match(name) and name not in CLOCK_LATENCY:
            raise ReportError(f"unexpected row in the launch clock path: {name}")

    cells = 0
    cell_delay = 0.0
    wire_delay = 0.0
    data_delay = 0.0
    for kind, values, name, cell in rows[index + 1:]:
        if kind != "pin":
            raise ReportError(f"unexpected row in the data path: {name}")
        delay = values[-2]
        data_delay += delay
        if len(values) == 5 and cell == "in":
            # The driving cell that the SDC puts at an input port, outside the block
            outside += delay
        elif len(values) == 5:
            cells += 1
            cell_delay += delay
        else:
            wire_delay += delay
    return {"launch_ps": latency, "launch_pin": clock_pin, "outside_ps": outside, "cells": cells,
            "cell_ps": cell_delay, "wire_ps": wire_delay, "end_time": start_time + data_delay}


def capture_side(rows):
    """Capture clock arrival and the pin it is taken at; None where the check has no clock
    (a set_max_delay or set_min_delay that ignores clock latency)."""
    edge_time = None
    latency_time = None
    clock_pin = None
    for kind, values, name, cell in rows:
        if kind == "pin":
            latency_time = values[-1]
            clock_pin = name
        elif CLOCK_EDGE.match(name):
            edge_time = values[-1]
            latency_time = values[-1]
        elif name in CLOCK_LATENCY:
            latency_time = values[-1]
        elif name not in CHECKS:
            raise ReportError(f"unexpected row in the capture side: {name}")
    if edge_time is None:
        if clock_pin is not None:
            raise ReportError(f"capture clock path to {clock_pin} without a clock edge")
        return None, None
    return latency_time - edge_time, clock_pin


def read_path(lines):
    start, start_kind, at = read_object(lines, 0, "Startpoint")
    end, end_kind, at = read_object(lines, at, "Endpoint")
    header = {}
    while at < len(lines) and not lines[at].startswith("Fanout"):
        if lines[at].strip():
            found = re.match(r"^(Path Group|Path Type): (.+?)\s*$", lines[at])
            if not found:
                raise ReportError(f"unread line: {lines[at].strip()}")
            header[found.group(1)] = found.group(2)
        at += 1
    if "Path Group" not in header or "Path Type" not in header or at + 1 >= len(lines):
        raise ReportError(f"path to {end} has no group, type or table")
    if not re.match(r"^-+$", lines[at + 1]):
        raise ReportError(f"unread line: {lines[at + 1].strip()}")
    at += 2

    # Launch side to the data arrival, capture side to the data required time, then the sum.
    sides = {"launch": [], "capture": []}
    totals = {}
    side = "launch"
    for line in lines[at:]:
        if not line.strip() or re.match(r"^-+$", line):
            continue
        kind, values, name, cell = read_row(line)
        if side in sides and kind == "text" and name == "data arrival time" and side == "launch":
            totals["arrival"] = values[-1]
            side = "capture"
        elif side in sides and kind == "text" and name == "data required time" and side == "capture":
            totals["required"] = values[-1]
            side = "sum"
        elif side in sides:
            sides[side].append((kind, values, name, cell))
        elif kind == "text" and name in ("data required time", "data arrival time"):
            continue
        elif kind == "text" and re.match(r"^slack \((MET|VIOLATED)\)$", name):
            totals["slack"] = values[-1]
        else:
            raise ReportError(f"unread line after the path to {end}: {line.strip()}")
    if set(totals) != {"arrival", "required", "slack"}:
        raise ReportError(f"path to {end} is incomplete")

    path = {"start": start, "start_kind": start_kind, "end": end, "end_kind": end_kind,
            "group": header["Path Group"], "type": header["Path Type"], **totals}
    path.update(launch_side(sides["launch"], start))
    path["capture_ps"], path["capture_pin"] = capture_side(sides["capture"])

    if abs(path.pop("end_time") - path["arrival"]) > TOLERANCE_PS:
        raise ReportError(f"path to {end}: its rows do not add up to its arrival of {path['arrival']:.3f} ps")
    sign = 1 if path["type"] == "max" else -1
    if abs(sign * (path["required"] - path["arrival"]) - path["slack"]) > TOLERANCE_PS:
        raise ReportError(f"path to {end}: required and arrival time do not give its slack")
    return path


def read_report(file_name):
    text = Path(file_name).read_text()
    blocks = split_paths(text)
    if not blocks:
        raise ReportError(f"{file_name} holds no path")
    paths = []
    for block in blocks:
        try:
            paths.append(read_path(block))
        except ReportError as error:
            raise ReportError(f"{file_name}: {error}") from None
    return paths


def read_record(file_name):
    record = {"inputs": []}
    for line in Path(file_name).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "input":
            role, _, path = value.partition(" ")
            record["inputs"].append((role, path))
        elif key and value:
            record[key] = value
        else:
            raise ReportError(f"{file_name}: unread line: {line}")
    for key in ("level", "mode", "corner", "check", "timer", "timer_sta", "report", "worst_slack_ps"):
        if key not in record:
            raise ReportError(f"{file_name} has no {key}")
    return record


def file_facts(file_name):
    digest = hashlib.sha256()
    with open(file_name, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return os.path.getsize(file_name), digest.hexdigest()


def shown(file_name):
    """A file's path relative to the project where it lies in it, else as given."""
    path = os.path.abspath(file_name)
    root = os.getcwd()
    if path.startswith(root + os.sep):
        return os.path.relpath(path, root)
    return file_name


def signoff_state(file_name, role, digest, runs):
    """'run' for a file of a sign-off run itself, 'same' for a file whose sha256 a run
    recorded, '-' for one that no run recorded. A path that a run recorded under build/
    matches the same path under another build folder. A tile view must be one that a run
    recorded, under any folder."""
    for run in runs:
        if os.path.abspath(file_name).startswith(os.path.abspath(run["folder"]) + os.sep):
            return "run"
    for run in runs:
        for path, expected in run["inputs"].items():
            tails = [path]
            if path.startswith("build/"):
                tails.append(path[len("build/"):])
            if role == "view":
                tails.append(os.path.basename(path))
            if any(file_name == tail or file_name.endswith("/" + tail) for tail in tails):
                if expected != digest:
                    raise ReportError(f"{file_name} differs from the {path} that the sign-off run in "
                                      f"{run['folder']} read")
                return "same"
    if role == "view":
        raise ReportError(f"no sign-off run recorded a view {os.path.basename(file_name)}")
    return "-"


def read_summary(file_name):
    """The key and value lines of a flat-timing summary."""
    values = {}
    for line in Path(file_name).read_text().splitlines():
        key, _, value = line.partition(" ")
        if not key or not value:
            raise ReportError(f"{file_name}: unread line: {line}")
        values[key] = value
    return values


def read_reference_paths(file_name, scale):
    """Startpoint, endpoint and slack (ps) of each path of a reference report, whose times
    are in ns (scale 1000) or ps (scale 1)."""
    paths = []
    for block in split_paths(Path(file_name).read_text()):
        start, _, at = read_object(block, 0, "Startpoint")
        end, _, at = read_object(block, at, "Endpoint")
        slacks = [found for found in (re.match(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$", line)
                                      for line in block[at:]) if found]
        if len(slacks) != 1:
            raise ReportError(f"{file_name}: the path to {end} has {len(slacks)} slack lines")
        paths.append((start, end, scale * float(slacks[0].group(1))))
    if not paths:
        raise ReportError(f"{file_name} holds no path")
    return paths


def reference(level, mode, corner, check, signoff, flat_timing):
    """Sign-off's worst slack of one session (ps) and where it was read, and the report whose
    worst paths the session's worst path is held to. A level's figure is the one in its
    sign-off run's report.json, else the worst slack of the run's timing report; flat
    timing's is the flat-timing part's summary."""
    if level == "flat":
        if flat_timing is None:
            raise ReportError("no flat-timing folder given (--flat-timing)")
        folder = Path(flat_timing) / f"{mode}_{corner.lower()}"
        key = f"{check}_wns_ps"
        summary = read_summary(folder / "summary.txt")
        if key not in summary:
            raise ReportError(f"{folder / 'summary.txt'} has no {key}")
        report = folder / f"{check}_paths.txt"
        return {"figure": float(summary[key]), "source": f"{key} in {shown(folder / 'summary.txt')}",
                "report": report, "paths": read_reference_paths(report, 1.0)}
    if level not in signoff:
        raise ReportError(f"no sign-off run given for {level} (--signoff)")
    run = signoff[level]
    report = Path(run["folder"]) / "timing" / mode / corner / f"{check}.rpt"
    paths = read_reference_paths(report, 1000.0)
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key in run["figures"]:
        return {"figure": 1000.0 * float(run["figures"][key]), "source": f"{key} in {shown(run['report'])}",
                "report": report, "paths": paths}
    return {"figure": min(slack for start, end, slack in paths), "source": f"worst slack of {shown(report)}",
            "report": report, "paths": paths}


def held_to_reference(path, held):
    """Fails unless the worst slack equals the reference figure and the worst path is one of
    the reference report's worst."""
    difference = path["slack"] - held["figure"]
    if abs(difference) > MATCH_PS:
        raise ReportError(f"worst slack {path['slack']:.3f} ps against {held['figure']:.3f} ps "
                          f"({held['source']}): {difference:+.3f} ps")
    least = min(slack for start, end, slack in held["paths"])
    worst = [(start, end) for start, end, slack in held["paths"] if slack <= least + MATCH_PS]
    if (path["start"], path["end"]) not in worst:
        raise ReportError(f"worst path from {path['start']} to {path['end']} is not among the worst of "
                          f"{shown(held['report'])}, from {worst[0][0]} to {worst[0][1]}")


def signed(value, digits=1):
    return f"{value:+.{digits}f}"


def timer_name(record):
    if record["timer"].split()[0] == "sta":
        return record["timer"]
    return f"{record['timer']} (OpenSTA {record['timer_sta']})"


def excerpt(level, sessions, runs):
    """The text of one level's excerpt and its line of worst figures."""
    lines = [f"Generated by scripts/worst_paths.py: worst paths of {level}, from sessions of "
             "scripts/worst_paths.tcl,",
             "one mode and one corner a session, clocks propagated.", ""]

    # SESSIONS
    lines.append(f"Sessions, in ps: each worst slack equals the figure named within {MATCH_PS} ps, and each worst")
    lines.append("path is among the worst of the report named.")
    lines.append(f"  {'mode':6} {'corner':6} {'check':6} {'timer':30} {'worst':>9} {'figure':>9} {'diff':>7}")
    for mode, corner, check, count, record, paths, held in sessions:
        lines.append(f"  {mode:6} {corner:6} {check:6} {timer_name(record):30} {signed(paths[0]['slack'], 3):>9} "
                     f"{signed(held['figure'], 3):>9} {paths[0]['slack'] - held['figure']:+7.3f}")
        lines.append(f"      figure: {held['source']}")
        lines.append(f"      paths: {shown(held['report'])}")
    lines.append("")

    # FILES READ
    design = []
    libraries = {}
    for mode, corner, check, count, record, paths, held in sessions:
        for role, name in record["inputs"]:
            if role in ("liberty", "liberty_copy"):
                group = libraries.setdefault((role, os.path.dirname(name)), [])
                if name not in group:
                    group.append(name)
            elif (role, name) not in design:
                design.append((role, name))
    lines.append("Files read (bytes, first 12 digits of sha256; sign-off: run = a file of the sign-off run, "
                 "same = as its run recorded)")
    design.sort(key=lambda item: (ROLES.index(item[0]) if item[0] in ROLES else len(ROLES), item[1]))
    width = max(len(shown(name)) for role, name in design)
    for role, name in design:
        size, digest = file_facts(name)
        lines.append(f"  {role:12} {shown(name):{width}} {size:>10} {digest[:12]} "
                     f"{signoff_state(name, role, digest, runs)}")
    for (role, folder), names in libraries.items():
        if role == "liberty":
            lines.append(f"  Liberty of the kit in {shown(folder)}:")
        else:
            lines.append(f"  Run-time copies of the kit's sequential Liberty without the clock gates' arc "
                         f"condition (scan shift), in {shown(folder)}:")
        width = max(len(os.path.basename(name)) for name in names)
        cells = []
        for name in names:
            size, digest = file_facts(name)
            cells.append(f"{os.path.basename(name):{width}} {size:>8} {digest[:12]}")
        for at in range(0, len(cells), 2):
            lines.append("    " + "   ".join(cells[at:at + 2]))
    lines.append("")

    # WORST FIGURES
    worst = []
    for mode, corner, check, count, record, paths, held in sessions:
        worst.append(f"{check} {mode} {corner} {signed(paths[0]['slack'])} ps")
    summary = f"{level}: worst " + ", ".join(worst)
    lines += [f"Worst figures: {', '.join(worst)}", ""]

    # PATHS
    for mode, corner, check, count, record, paths, held in sessions:
        kept = paths[:count]
        title = f"{MODE_NAMES[mode]}, {check} at {corner}"
        lines.append(f"{title[0].upper()}{title[1:]}: the {'worst path' if count == 1 else f'{count} worst paths'} "
                     f"(report {shown(record['report'])})")
        lines.append(f"  {'#':>2} {'slack':>8} {'cells':>5} {'cell':>8} {'wire':>8} {'outside':>8} "
                     f"{'launch':>8} {'capture':>8}  group")
        for number, path in enumerate(kept, 1):
            capture = "-" if path["capture_ps"] is None else f"{path['capture_ps']:.1f}"
            outside = "-" if path["outside_ps"] is None else f"{path['outside_ps']:.1f}"
            lines.append(f"  {number:>2} {signed(path['slack']):>8} {path['cells']:>5} {path['cell_ps']:8.1f} "
                         f"{path['wire_ps']:8.1f} {outside:>8} {path['launch_ps']:8.1f} {capture:>8}  {path['group']}")
            lines.append(f"     from {path['start']} ({path['start_kind']})")
            lines.append(f"     to   {path['end']} ({path['end_kind']})")
            references = []
            if path["launch_pin"] and not path["launch_pin"].startswith(path["start"] + "/"):
                references.append(f"launch clock at {path['launch_pin']}")
            if path["capture_pin"] and not path["capture_pin"].startswith(path["end"] + "/"):
                references.append(f"capture clock at {path['capture_pin']}")
            if references:
                lines.append(f"     port delay against the register's clock: {'; '.join(references)}")
        lines.append("")

    lines += [
        "Columns, in ps: slack of the check. cells: cells whose output lies on the data path, the",
        "launching register or tile included. cell: delay through those cells; wire: delay of the nets",
        "between them, both derated as the SDC sets. outside: input delay and modelled driver at an input",
        "port. launch and capture: clock arrival from the clock edge (source latency and network) at the",
        "launching and capturing clock pin; for a port, at the register whose clock its delay is given",
        "against, and for a tile at the top, at its clock pin. A capture of - is a set_max_delay or",
        "set_min_delay bound, which has no capture clock. Each session's report holds the five worst paths",
        "of each path group, one per endpoint; the worst across groups are shown here, and in scan shift",
        "only the worst of each check.",
    ]
    return "\n".join(lines) + "\n", summary


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True, help="folder of the sessions' records and reports")
    parser.add_argument("--out", required=True, help="folder of the excerpts")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a sign-off run's report.json, whose recorded inputs and figures are compared")
    parser.add_argument("--flat-timing", metavar="DIR",
                        help="folder of the flat-timing part's sessions, whose figures flat timing is held to")
    arguments = parser.parse_args()

    signoff = {}
    for item in arguments.signoff:
        level, _, report = item.partition("=")
        if level not in ("cpr_tile", "cpr_top") or not report:
            parser.error(f"--signoff {item}: give cpr_tile=FILE or cpr_top=FILE")
        try:
            content = json.loads(Path(report).read_text())
            signoff[level] = {"report": report, "folder": os.path.dirname(report),
                              "inputs": content["inputs"], "figures": content["figures"]}
        except (OSError, ValueError, KeyError) as error:
            print(f"worst_paths: {report} can't be read: {error}", file=sys.stderr)
            return 1

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    status = 0
    for level in arguments.levels:
        runs = [signoff[name] for name in ("cpr_tile", "cpr_top")
                if name in signoff and level in (name, "flat")]
        try:
            sessions = []
            for mode, corner, check, count in SECTIONS:
                stem = Path(arguments.work) / f"{level}_{mode}_{corner}"
                record = read_record(f"{stem}.txt")
                if (record["level"], record["mode"], record["corner"]) != (level, mode, corner):
                    raise ReportError(f"{stem}.txt is of another session")
                paths = read_report(record["report"])
                paths.sort(key=lambda path: path["slack"])
                worst = float(record["worst_slack_ps"])
                if abs(paths[0]["slack"] - worst) > 0.002:
                    raise ReportError(f"{record['report']}: worst path {paths[0]['slack']:.3f} ps, "
                                      f"the session's worst slack {worst:.3f} ps")
                held = reference(level, mode, corner, check, signoff, arguments.flat_timing)
                try:
                    held_to_reference(paths[0], held)
                except ReportError as error:
                    raise ReportError(f"{mode} {corner} {check}: {error}") from None
                sessions.append((mode, corner, check, count, record, paths, held))
            text, summary = excerpt(level, sessions, runs)
        except (OSError, ReportError) as error:
            print(f"worst_paths: {level}: {error}", file=sys.stderr)
            # An excerpt of an earlier run must not stand for this one.
            (Path(arguments.out) / f"{level}.txt").unlink(missing_ok=True)
            status = 1
            continue
        (Path(arguments.out) / f"{level}.txt").write_text(text)
        print(summary)
    return status


if __name__ == "__main__":
    sys.exit(main())
