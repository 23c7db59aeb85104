"""Verdicts of the parts of make signoff, in one table.

Reads, for each part given as --part NAME=REPORT, the exit status that make signoff
wrote to LOGS/NAME.status (an exit code, or 'missing:' and the inputs that were not
there, so the part did not run) and the part's report. A report named report.json is a
sign-off run's record, whose verdict is the part's; any other report must exist and not
be empty. --reads PART=FILE holds the run of PART to have read FILE as it is now, which
its record lists among its inputs with a SHA-256. A failing part whose key (--pending-key
PART=KEY) has a row in the pending list (--pending) is marked so, and still fails.
Writes the table to standard output and to --out, and exits 1 unless every part passes.

    python3 scripts/signoff_summary.py --logs build/signoff/logs --out build/signoff/summary.txt \\
        --part tile-signoff=build/tile/so_full3/report.json --part xcheck=build/signoff/logs/xcheck.log \\
        --reads top-signoff=build/tile/so_full3/report.json --pending signoff/pending --pending-key ir-sum=ir_sum

With --macro-report CONFIG NAME it reads a sign-off configuration (and the files it
includes) and prints where the report of the hardened block NAME is read from, with the
configuration's [vars] put in, and exits 1 if no [[macro]] of that name gives one.

    python3 scripts/signoff_summary.py --macro-report signoff/cpr_top.toml cpr_tile
"""

import argparse
import hashlib
import json
import os
import pathlib
import sys
import tomllib


def macro_report(config_path, name):
    """Returns the report path of [[macro]] NAME, or None."""
    macros = []
    variables = {}
    pending = [pathlib.Path(config_path)]
    while pending:
        config = tomllib.loads(pending.pop(0).read_text())
        macros.extend(config.get("macro", []))
        variables.update(config.get("vars", {}))
        include = config.get("include", [])
        pending.extend(pathlib.Path(item) for item in ([include] if isinstance(include, str) else include))
    reports = [macro["report"] for macro in macros if macro.get("name") == name and "report" in macro]
    if len(reports) != 1:
        return None
    report = reports[0]
    # Longest names first, so that $tile does not cut $tile_build short
    for variable in sorted(variables, key=len, reverse=True):
        report = report.replace("${" + variable + "}", str(variables[variable]))
        report = report.replace("$" + variable, str(variables[variable]))
    return report


def pair(text):
    name, separator, value = text.partition("=")
    if not separator or not name or not value:
        raise argparse.ArgumentTypeError(f"expected NAME=VALUE, got '{text}'")
    return name, value


def pending_keys(path):
    """Returns the keys of the rows of a pending list."""
    keys = set()
    for raw in pathlib.Path(path).read_text().splitlines():
        line = raw.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def sha256(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def judge(name, report, logs, reads):
    """Returns (verdict, passed, notes) of one part."""
    status_file = pathlib.Path(logs) / f"{name}.status"
    if not status_file.is_file():
        return "NOT RUN", False, ["no exit status: the part was not reached"]
    status = status_file.read_text().strip()
    if status.startswith("missing:"):
        return "NOT RUN", False, ["missing input" + status[len("missing"):]]
    try:
        code = int(status)
    except ValueError:
        return "FAIL", False, [f"exit status unreadable: '{status[:40]}'"]

    notes = [] if code == 0 else [f"exit {code}"]
    path = pathlib.Path(report)
    if path.name == "report.json":
        try:
            record = json.loads(path.read_text())
            verdict = str(record["verdict"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            return "FAIL", False, notes + [f"no sign-off record: {error}"]
        passed = verdict == "PASS" and code == 0
        inputs = record.get("inputs", {})
        inputs = {os.path.normpath(key): value for key, value in inputs.items()} if isinstance(inputs, dict) else {}
        for needed in reads:
            key = os.path.normpath(needed)
            if key not in inputs:
                passed = False
                notes.append(f"did not read {needed}")
            elif not pathlib.Path(needed).is_file() or inputs[key] != sha256(needed):
                passed = False
                notes.append(f"read {needed} as it was before")
        if verdict == "PASS" and not passed:
            verdict = "FAIL"
        return verdict, passed, notes

    if not path.is_file() or path.stat().st_size == 0:
        return "FAIL", False, notes + ["report missing or empty"]
    if code != 0:
        return "FAIL", False, notes
    return "PASS", True, notes


def table(rows):
    headers = ("part", "verdict", "report", "note")
    widths = [max(len(str(row[column])) for row in rows + [headers]) for column in range(3)]
    lines = []
    for row in [headers] + rows:
        cells = [str(row[column]).ljust(widths[column]) for column in range(3)]
        lines.append("  ".join(cells + [row[3]]).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--macro-report", nargs=2, metavar=("CONFIG", "NAME"))
    parser.add_argument("--logs", help="folder of the parts' logs and exit status")
    parser.add_argument("--part", type=pair, action="append", default=[], metavar="NAME=REPORT")
    parser.add_argument("--reads", type=pair, action="append", default=[], metavar="PART=FILE")
    parser.add_argument("--pending", help="pending list, signoff/pending")
    parser.add_argument("--pending-key", type=pair, action="append", default=[], metavar="PART=KEY")
    parser.add_argument("--out", help="copy of the table")
    args = parser.parse_args()

    if args.macro_report:
        try:
            report = macro_report(*args.macro_report)
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"signoff_summary: {error}", file=sys.stderr)
            return 1
        if report is None:
            print(f"signoff_summary: {args.macro_report[0]} gives no report of {args.macro_report[1]}",
                  file=sys.stderr)
            return 1
        print(report)
        return 0

    if not args.logs or not args.part:
        print("signoff_summary: --logs and at least one --part are needed", file=sys.stderr)
        return 1
    names = [name for name, _ in args.part]
    unknown = [name for name, _ in args.reads + args.pending_key if name not in names]
    if unknown or len(set(names)) != len(names):
        print(f"signoff_summary: parts named twice or not at all: {sorted(set(unknown)) or names}",
              file=sys.stderr)
        return 1
    try:
        keys = pending_keys(args.pending) if args.pending else set()
    except OSError as error:
        print(f"signoff_summary: {error}", file=sys.stderr)
        return 1
    pending_key = dict(args.pending_key)

    rows = []
    passed_parts = 0
    for name, report in args.part:
        reads = [file for part, file in args.reads if part == name]
        verdict, passed, notes = judge(name, report, args.logs, reads)
        if not passed and pending_key.get(name) in keys:
            notes.append(f"pending row {pending_key[name]}")
        passed_parts += passed
        rows.append((name, verdict, report, ", ".join(notes)))

    lines = table(rows)
    if passed_parts == len(rows):
        lines.append(f"make signoff: PASS, all {len(rows)} parts pass")
    else:
        lines.append(f"make signoff: FAIL, {passed_parts} of {len(rows)} parts pass")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        try:
            pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            pathlib.Path(args.out).write_text(text)
        except OSError as error:
            print(f"signoff_summary: {error}", file=sys.stderr)
            return 1
    return 0 if passed_parts == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
