"""Hand-off constraints in plain OpenSTA, against the sign-off figures.

For each level, mode and corner, runs flow/handoff/sdc_check.tcl in the static
timer on the hand-off folder alone (the kit's Liberty, the level's netlist,
extraction and hand-off SDC, and the tile's model for the top). Scan shift
reads the kit's sequential Liberty from copies (OUT/liberty) without the
condition on the clock gates' falling arc, which the timer would otherwise take
as constant with the test enable held at 1 and pass no clock through the gates. Reads each
session's log and summary (OUT/LEVEL_MODE_CORNER.log and .txt) and the
sign-off runs' report.json, and prints one table: worst setup and hold slack
against sign-off's figure of that mode and corner, and the worst slack of the
paths from the inputs and to the outputs.

A session fails when it reports anything while the SDC is read, when its log
holds an error or a warning other than the kit's known ones, when its summary
is missing or unreadable, or when a slack differs from sign-off's by more than
the tolerance. The script then exits 1, after the table.

    python3 scripts/handoff_sdc_check.py --handoff DIR --report LEVEL=REPORT.json ...
        [--sta sta] [--threads 4] [--platform ASAP7] [--tolerance-ps 3] [--out DIR] [--levels ...]
        [--modes ...] [--corners ...]
"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

# Messages of the kit's own files, which every session prints on reading them
KNOWN_WARNINGS = {
    # Liberty: the kit's full adders carry timing groups on output pins
    "1212": re.compile(r"timing group from output port"),
    # Netlist: fill, decap and tap cells have no Liberty view and link as empty boxes
    "198": re.compile(r"module (DECAP|FILLER|TAPCELL)\w* not found"),
}
WARNING = re.compile(r"^Warning:? ?(\d+)?:?")
# The condition on the falling clock arc of the kit's clock gates. With the test enable
# held at 1 in scan shift, the timer passes no clock through a gate that has it.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
SUMMARY_KEYS = ("setup_ps", "hold_ps", "setup_from_inputs_ps", "hold_from_inputs_ps",
                "setup_to_outputs_ps", "hold_to_outputs_ps")


def check_log(text):
    """Returns the faults in one session's log."""
    faults = []
    reading = False
    for line in text.splitlines():
        if line.startswith("sdc_check: reading"):
            reading = True
            continue
        if line.startswith("sdc_check: SDC read"):
            reading = False
            continue
        if reading and line.strip():
            faults.append(f"while reading the SDC: {line.strip()}")
            continue
        if re.search(r"\berror\b", line, re.IGNORECASE):
            faults.append(line.strip())
            continue
        match = WARNING.match(line)
        if match:
            known = KNOWN_WARNINGS.get(match.group(1) or "")
            if not known or not known.search(line):
                faults.append(line.strip())
    if "sdc_check: SDC read" not in text:
        faults.append("the SDC was not read to its end")
    return faults


def read_summary(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    for key in SUMMARY_KEYS:
        if key not in values:
            raise ValueError(f"{path}: no {key}")
    return values


def number(text):
    return None if text == "none" else float(text)


def gate_liberty(platform, corner, folder):
    """Writes copies of the kit's sequential Liberty without the gates' arc condition."""
    folder.mkdir(parents=True, exist_ok=True)
    for flavour in ("LVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"
        lines = (pathlib.Path(platform) / "lib/NLDM" / name).read_text().splitlines()
        kept = [line for line in lines if line.strip() != GATE_CONDITION]
        if len(kept) == len(lines):
            raise ValueError(f"{name} has no clock gate arc condition '{GATE_CONDITION}'")
        (folder / name).write_text("\n".join(kept) + "\n")
    return folder


def run_session(args, level, mode, corner, out):
    stem = out / f"{level}_{mode}_{corner.lower()}"
    summary = stem.with_suffix(".txt")
    summary.unlink(missing_ok=True)
    env = dict(os.environ, HANDOFF_LEVEL=level, HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
               HANDOFF_DIR=args.handoff, HANDOFF_SUMMARY=str(summary), ASAP7_PLATFORM=args.platform)
    env["HANDOFF_GATE_LIBERTY"] = ""
    if mode == "shift":
        try:
            env["HANDOFF_GATE_LIBERTY"] = str(gate_liberty(args.platform, corner, out / "liberty"))
        except (OSError, ValueError) as error:
            return None, [f"gate Liberty: {error}"]
    with open(stem.with_suffix(".log"), "w") as log:
        result = subprocess.run([args.sta, "-no_splash", "-exit", "-threads", str(args.threads),
                                 "flow/handoff/sdc_check.tcl"], env=env, stdout=log,
                                stderr=subprocess.STDOUT, timeout=args.timeout_s)
    text = stem.with_suffix(".log").read_text()
    faults = check_log(text)
    if result.returncode != 0:
        faults.append(f"timer exited with {result.returncode}")
    values = None
    try:
        values = read_summary(summary)
    except (OSError, ValueError) as error:
        faults.append(f"summary: {error}")
    return values, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--platform", default=os.environ.get(
        "ASAP7_PLATFORM", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")))
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--timeout-s", type=int, default=1200)
    parser.add_argument("--out", default=None)
    parser.add_argument("--levels", nargs="+", default=["cpr_tile", "cpr_top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    out = pathlib.Path(args.out or pathlib.Path(args.handoff) / "work" / "sdc_check")
    out.mkdir(parents=True, exist_ok=True)
    figures = {}
    failed = False
    for item in args.report:
        level, _, path = item.partition("=")
        try:
            figures[level] = json.loads(pathlib.Path(path).read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"handoff_sdc_check: sign-off report {path}: {error}", file=sys.stderr)
            return 1

    print(f"{'level':9} {'mode':5} {'corner':6} {'setup':>8} {'sign-off':>8} {'diff':>6} "
          f"{'hold':>7} {'sign-off':>8} {'diff':>6} {'in setup':>8} {'in hold':>8} "
          f"{'out setup':>9} {'out hold':>8}  verdict")
    for level in args.levels:
        if level not in figures:
            print(f"handoff_sdc_check: no sign-off report for {level}", file=sys.stderr)
            return 1
        for mode in args.modes:
            for corner in args.corners:
                values, faults = run_session(args, level, mode, corner, out)
                row = f"{level:9} {mode:5} {corner:6}"
                if values is None:
                    print(f"{row}  no figures")
                else:
                    cells = []
                    for side in ("setup", "hold"):
                        key = f"{side}_slack_{mode}_{corner}_ns"
                        own = number(values[f"{side}_ps"])
                        if key not in figures[level]:
                            faults.append(f"sign-off report has no {key}")
                            cells += [f"{own:8.2f}", "       -", "     -"]
                            continue
                        signed = 1000.0 * figures[level][key]
                        difference = own - signed
                        if abs(difference) > args.tolerance_ps:
                            faults.append(f"{side} {own:.2f} ps against sign-off's {signed:.2f} ps")
                        cells += [f"{own:8.2f}", f"{signed:8.2f}", f"{difference:+6.2f}"]
                    ports = [values[key] for key in SUMMARY_KEYS[2:]]
                    print(f"{row} {cells[0]} {cells[1]} {cells[2]} {cells[3]:>7} {cells[4]} {cells[5]} "
                          f"{ports[0]:>8} {ports[1]:>8} {ports[2]:>9} {ports[3]:>8}  "
                          f"{'pass' if not faults else 'FAIL'}")
                for fault in faults:
                    print(f"    {level} {mode} {corner}: {fault}")
                failed = failed or bool(faults)
    print(f"handoff_sdc_check: {'FAIL' if failed else 'PASS'} (tolerance {args.tolerance_ps} ps, logs in {out})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
