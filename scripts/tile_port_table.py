"""Tile port budgets against flat timing of the whole block.

Reads the flat timing reports of scripts/flat_timing.tcl (FLAT/MODE_CORNER/summary.txt,
tile_pins.tsv and tile_clock.tsv, setup at SS and hold at FF), the tile's budgets from
its constraints (constraints/cpr_tile.MODE.sdc) and its sign-off configuration
(signoff/cpr_tile.toml), and optionally the tile's own sign-off report.json. Writes the
per-port table (reStructuredText) to standard output and every pin's margins to --csv.

Each tile port is split at its pin. For an input, the top meets its side when the pin's
late arrival is no later than the budget after the tile's mean clock arrival, and the
tile meets its side when the pin's required time is no earlier than that point. For an
output, the point is where the tile's own sign-off requires the data (period minus
output budget minus setup uncertainty after the mean arrival). Hold is split the same
way at the early budgets. The two margins add up to the flat slack through the pin.

Exits 1 when a port misses on either side, when flat timing misses anywhere, or when an
input is missing, disagrees or has a line that can't be read.
"""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
SETUP_CORNER = "ss"
HOLD_CORNER = "ff"

# Port groups of the tile, in the order of the table
GROUPS = (
    ("sym_in_*", "input", re.compile(r"sym_in_(data|valid)(\[\d+\])?$")),
    ("cfg_*", "input", re.compile(r"cfg_\w+(\[\d+\])?$")),
    ("rst_n", "input", re.compile(r"rst_n$")),
    ("scan_in", "input", re.compile(r"scan_in(\[\d+\])?$")),
    ("scan_en", "input", re.compile(r"scan_en$")),
    ("tile_id", "input", re.compile(r"tile_id(\[\d+\])?$")),
    ("res_valid", "output", re.compile(r"res_valid$")),
    ("res_wsum", "output", re.compile(r"res_wsum(\[\d+\])?$")),
    ("res_sym", "output", re.compile(r"res_sym(\[\d+\])?$")),
    ("scan_out", "output", re.compile(r"scan_out(\[\d+\])?$")),
)

# Ports with no timed path: the strap is tied at the top, and scan_en is held by case
# analysis in both modes.
UNTIMED = {"tile_id", "scan_en"}

SUMMARY_KEYS = (
    "mode", "corner", "tiles", "tile_pins", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps",
    "hold_tns_ps", "mean_clock_arrival_ps", "setup_top_to_tile_ps", "setup_tile_to_top_ps",
    "setup_inside_tile_ps", "hold_top_to_tile_ps", "hold_tile_to_top_ps", "hold_inside_tile_ps",
    "port_reference",
)

PIN_COLUMNS = ["instance", "pin", "direction", "outside"] + [
    f"{kind}_{side}_{edge}"
    for side in ("max", "min")
    for edge in ("rise", "fall")
    for kind in ("arrival", "required", "slack")
]

# Rounding slack between the two halves and the flat slack, ps
SUM_TOLERANCE = 0.5


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if math.isnan(value):
        raise InputError(f"{where}: '{text}' is not a number")
    return value


def read_summary(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    values = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in SUMMARY_KEYS:
            raise InputError(f"{path}:{count}: can't read '{line}'")
        values[fields[0]] = fields[1]
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    for key in SUMMARY_KEYS[2:-1]:
        values[key] = number(values[key], f"{path} {key}")
    return values


def read_clock(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "registers", "mean_ps", "earliest_ps", "latest_ps"]:
        raise InputError(f"{path}: unexpected header")
    means = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise InputError(f"{path}:{count}: can't read '{line}'")
        means[fields[0]] = number(fields[2], f"{path}:{count}")
    return means


def read_pins(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != PIN_COLUMNS:
        raise InputError(f"{path}: unexpected header")
    pins = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(PIN_COLUMNS) or fields[2] not in ("input", "output"):
            raise InputError(f"{path}:{count}: can't read '{line}'")
        row = dict(zip(PIN_COLUMNS, fields))
        row["outside"] = int(number(row["outside"], f"{path}:{count} outside"))
        values = [row[key] for key in PIN_COLUMNS[4:]]
        # A pin whose outside net reaches nothing has no times at all.
        if all(value == "none" for value in values) and row["outside"] == 0:
            row["unused"] = True
            for key in PIN_COLUMNS[4:]:
                row[key] = math.inf
        else:
            row["unused"] = False
            for key in PIN_COLUMNS[4:]:
                row[key] = number(row[key], f"{path}:{count} {key}")
        pins[(row["instance"], row["pin"])] = row
    return pins


def sdc_budgets(path):
    """Period, uncertainties and budget shares of the tile's SDC for one mode."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    found = {}
    patterns = {
        "period": r"^set clk_period (\d+(?:\.\d+)?)\s*$",
        "setup_uncertainty": r"^set_clock_uncertainty -setup (\d+(?:\.\d+)?) ",
        "hold_uncertainty": r"^set_clock_uncertainty -hold (\d+(?:\.\d+)?) ",
        "input_share": r"^set input_budget \[expr \{round\((\d*\.\d+) \* \$clk_period\)\}\]\s*$",
        "output_share": r"^set output_budget \[expr \{round\((\d*\.\d+) \* \$clk_period\)\}\]\s*$",
    }
    for key, pattern in patterns.items():
        matches = re.findall(pattern, text, re.MULTILINE)
        if len(matches) != 1:
            raise InputError(f"{path}: {len(matches)} lines give the {key.replace('_', ' ')}")
        found[key] = float(matches[0])
    scan = re.findall(r"^set scan_budget \[expr \{round\((\d*\.\d+) \* \$clk_period\)\}\]\s*$", text, re.MULTILINE)
    if len(scan) > 1:
        raise InputError(f"{path}: {len(scan)} lines give the scan input budget")
    if scan:
        if "set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]" not in text:
            raise InputError(f"{path}: the scan input budget is set but not applied to scan_in*")
        found["scan_share"] = float(scan[0])
    for line in ("set_input_delay {*}$outside -max $input_budget [all_inputs -no_clocks]",
                 "set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]",
                 "set_output_delay {*}$outside -max $output_budget [all_outputs]",
                 "set_output_delay {*}$outside -min 0 [all_outputs]"):
        if line not in text:
            raise InputError(f"{path}: no line '{line}'")
    return found


def toml_budgets(path, mode):
    """Input and output shares, least and most, of the tile's sign-off for one mode."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with path.open("rb") as handle:
        configuration = tomllib.load(handle)
    entries = [entry for entry in configuration.get("timing", {}).get("port", [])
               if "input_pct" in entry and mode in entry.get("modes", [])]
    every = [entry for entry in entries if entry.get("name") == ["*"]]
    scan = [entry for entry in entries if entry.get("name") == ["scan_in*"]]
    if len(every) != 1 or len(scan) > 1 or len(every) + len(scan) != len(entries):
        raise InputError(f"{path}: {len(entries)} port budget entries for mode {mode}, "
                         f"expected one for every port and at most one for scan_in*")
    entry = every[0]
    scan_pct = scan[0]["input_pct"] if scan else None
    return entry["input_pct"], entry["output_pct"], scan_pct


def budgets(mode, sdc_dir, toml_path):
    sdc = sdc_budgets(sdc_dir / f"cpr_tile.{mode}.sdc")
    input_pct, output_pct, scan_pct = toml_budgets(toml_path, mode)
    sdc_scan = sdc.get("scan_share")
    if (scan_pct is None) != (sdc_scan is None) or (
            scan_pct is not None and (abs(scan_pct[1] - 100 * sdc_scan) > 1e-6 or scan_pct[0] != 0)):
        raise InputError(f"{mode}: the tile's SDC and sign-off disagree on the scan_in budget")
    if scan_pct is None:
        scan_pct = input_pct
    if abs(input_pct[1] - 100 * sdc["input_share"]) > 1e-6 or abs(output_pct[1] - 100 * sdc["output_share"]) > 1e-6:
        raise InputError(f"{mode}: the tile's SDC ({100 * sdc['input_share']:g} %, {100 * sdc['output_share']:g} %) "
                         f"and sign-off ({input_pct[1]:g} %, {output_pct[1]:g} %) disagree")
    if input_pct[0] != 0 or output_pct[0] != 0:
        raise InputError(f"{mode}: early budgets other than 0 are not handled")
    period = sdc["period"]
    return {
        "period": period,
        "setup_uncertainty": sdc["setup_uncertainty"],
        "hold_uncertainty": sdc["hold_uncertainty"],
        "input_max": round(input_pct[1] / 100 * period),
        "scan_input_max": round(scan_pct[1] / 100 * period),
        "output_max": round(output_pct[1] / 100 * period),
        "input_pct": input_pct[1],
        "output_pct": output_pct[1],
    }


def input_limit(budget, group):
    """Input budget of a port group: scan_in may have its own."""
    return budget["scan_input_max"] if group == "scan_in" else budget["input_max"]


def finite(value):
    return not math.isinf(value)


def edge_margins(row, side, point, direction):
    """Worst top and tile margins over the edges timed at the pin, and the flat slack."""
    top, tile, flat, sums = [], [], [], []
    for edge in ("rise", "fall"):
        arrival = row[f"arrival_{side}_{edge}"]
        required = row[f"required_{side}_{edge}"]
        slack = row[f"slack_{side}_{edge}"]
        if not (finite(arrival) and finite(required) and finite(slack)):
            continue
        if side == "max":
            late_side = point - arrival
            early_side = required - point
        else:
            late_side = arrival - point
            early_side = point - required
        # For an input the top drives the arrival; for an output the tile does.
        if direction == "input":
            top_margin, tile_margin = late_side, early_side
        else:
            top_margin, tile_margin = early_side, late_side
        top.append(top_margin)
        tile.append(tile_margin)
        flat.append(slack)
        sums.append(top_margin + tile_margin - slack)
    if not flat:
        return None
    return min(top), min(tile), min(flat), max(abs(value) for value in sums)


def group_of(pin, direction):
    for name, group_direction, pattern in GROUPS:
        if pattern.match(pin):
            if direction != group_direction:
                raise InputError(f"{pin} is an {direction}, expected an {group_direction}")
            return name
    raise InputError(f"tile pin {pin} belongs to no port group")


def analyse(mode, flat_dir, budget, problems, group_rows_unused):
    setup_dir = flat_dir / f"{mode}_{SETUP_CORNER}"
    hold_dir = flat_dir / f"{mode}_{HOLD_CORNER}"
    setup_pins = read_pins(setup_dir / "tile_pins.tsv")
    hold_pins = read_pins(hold_dir / "tile_pins.tsv")
    setup_mean = read_clock(setup_dir / "tile_clock.tsv")
    hold_mean = read_clock(hold_dir / "tile_clock.tsv")
    if set(setup_pins) != set(hold_pins):
        raise InputError(f"{mode}: the SS and FF runs list different tile pins")
    instances = sorted({instance for instance, _ in setup_pins})
    if set(setup_mean) != set(instances) or set(hold_mean) != set(instances):
        raise InputError(f"{mode}: the clock tables and the pin tables name different tiles")
    per_instance = {}
    for instance, pin in setup_pins:
        per_instance.setdefault(instance, set()).add(pin)
    first = per_instance[instances[0]]
    for instance in instances:
        if per_instance[instance] != first:
            raise InputError(f"{mode}: {instance} has other pins than {instances[0]}")

    rows = []
    for key in sorted(setup_pins):
        instance, pin = key
        direction = setup_pins[key]["direction"]
        group = group_of(pin, direction)
        if direction == "input":
            setup_point = setup_mean[instance] + input_limit(budget, group)
            hold_point = hold_mean[instance]
        else:
            setup_point = setup_mean[instance] + budget["period"] - budget["output_max"] - budget["setup_uncertainty"]
            hold_point = hold_mean[instance] + budget["hold_uncertainty"]
        setup = edge_margins(setup_pins[key], "max", setup_point, direction)
        hold = edge_margins(hold_pins[key], "min", hold_point, direction)
        if setup is None or hold is None:
            if setup_pins[key]["unused"] and hold_pins[key]["unused"] and direction == "output":
                group_rows_unused.setdefault((mode, group), []).append(f"{instance}/{pin}")
            elif group not in UNTIMED:
                problems.append(f"{mode}: {instance}/{pin} has no timed {'setup' if setup is None else 'hold'} path")
            rows.append((mode, group, instance, pin, direction, setup_mean[instance], setup, hold))
            continue
        if group in UNTIMED:
            problems.append(f"{mode}: {instance}/{pin} is timed, though {group} should be static")
        for name, values in (("setup", setup), ("hold", hold)):
            if values[3] > SUM_TOLERANCE:
                problems.append(f"{mode}: {instance}/{pin} {name}: the two sides differ from the flat slack by "
                                f"{values[3]:.2f} ps")
        rows.append((mode, group, instance, pin, direction, setup_mean[instance], setup, hold))
    return rows, instances


def worst(rows, index, part):
    timed = [row for row in rows if row[index] is not None]
    if not timed:
        return None
    return min(timed, key=lambda row: row[index][part])


def print_table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", type=Path, default=Path("build/flat"))
    parser.add_argument("--sdc-dir", type=Path, default=Path("constraints"))
    parser.add_argument("--toml", type=Path, default=Path("signoff/cpr_tile.toml"))
    parser.add_argument("--tiles", type=int, default=16, help="tile instances expected")
    parser.add_argument("--tile-report", type=Path, help="the tile's own sign-off report.json")
    parser.add_argument("--csv", type=Path, help="every pin's margins")
    arguments = parser.parse_args()

    problems = []
    try:
        summaries = {}
        for mode in MODES:
            for corner in (SETUP_CORNER, HOLD_CORNER):
                summary = read_summary(arguments.flat / f"{mode}_{corner}" / "summary.txt")
                if summary["mode"] != mode or summary["corner"].lower() != corner:
                    raise InputError(f"{mode}_{corner}/summary.txt is of {summary['mode']} {summary['corner']}")
                if summary["tiles"] != arguments.tiles:
                    raise InputError(f"{mode} {corner}: {summary['tiles']:g} tiles, expected {arguments.tiles}")
                summaries[(mode, corner)] = summary
        all_rows = []
        budget_of = {}
        unused = {}
        for mode in MODES:
            budget_of[mode] = budgets(mode, arguments.sdc_dir, arguments.toml)
            rows, instances = analyse(mode, arguments.flat, budget_of[mode], problems, unused)
            if len(instances) != arguments.tiles:
                raise InputError(f"{mode}: pins of {len(instances)} tiles, expected {arguments.tiles}")
            all_rows.extend(rows)
        own = None
        if arguments.tile_report:
            if not arguments.tile_report.is_file():
                raise InputError(f"{arguments.tile_report} is missing")
            figures = json.loads(arguments.tile_report.read_text())["figures"]
            own = {key: 1000 * figures[key] for key in
                   ("setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns")}
    except (InputError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"tile_port_table: {error}", file=sys.stderr)
        return 1

    # WHOLE BLOCK
    print("Flat timing of the whole block (ps)")
    print()
    rows = []
    for (mode, corner), summary in summaries.items():
        check = "setup" if corner == SETUP_CORNER else "hold"
        rows.append([mode, corner.upper()] + [f"{summary[key]:.1f}" for key in (
            "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
            f"{check}_top_to_tile_ps", f"{check}_tile_to_top_ps", f"{check}_inside_tile_ps")])
        if summary["setup_wns_ps"] < 0 or summary["hold_wns_ps"] < 0:
            problems.append(f"{mode} {corner.upper()}: flat WNS setup {summary['setup_wns_ps']:.1f} ps, "
                            f"hold {summary['hold_wns_ps']:.1f} ps")
    print_table(("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                 "top to tile", "tile to top", "inside tile"), rows)
    print("The last three columns are the worst setup slack at SS, or hold slack at FF, of the paths")
    print("through a tile input, through a tile output, and between two registers of one tile.")
    print()

    if own:
        print("Inside the tile, flat against the tile's own sign-off (ps)")
        print()
        rows = []
        for mode, check, corner, key in (("func", "setup", SETUP_CORNER, "setup_slack_func_SS_ns"),
                                         ("func", "hold", HOLD_CORNER, "hold_slack_func_FF_ns"),
                                         ("shift", "hold", HOLD_CORNER, "hold_slack_shift_FF_ns")):
            flat = summaries[(mode, corner)][f"{check}_inside_tile_ps"]
            rows.append([mode, f"{check} at {corner.upper()}", f"{own[key]:.1f}", f"{flat:.1f}", f"{flat - own[key]:.1f}"])
        print_table(("mode", "check", "own", "flat", "flat minus own"), rows)
        print("The tile's own figures take every path, its ports included; the flat ones only")
        print("paths between the tile's registers.")
        print()

    # PORT TABLE
    print("Tile ports: budget and the worst margin on each side over all tiles and bits (ps)")
    print()
    rows = []
    for mode in MODES:
        budget = budget_of[mode]
        for name, direction, _ in GROUPS:
            group_rows = [row for row in all_rows if row[0] == mode and row[1] == name]
            if not group_rows:
                problems.append(f"{mode}: no tile pin of group {name}")
                continue
            if direction == "input":
                text = f"in {input_limit(budget, name):.0f}"
            else:
                text = f"out {budget['output_max']:.0f}"
            cells = [mode, name, text]
            row = worst(group_rows, 6, 0)
            limit = input_limit(budget, name) if direction == "input" else budget["output_max"]
            cells.append("-" if row is None else f"{limit - row[6][0]:.1f}")
            verdict = "met"
            timed = False
            for index in (6, 7):
                for part in (0, 1, 2):
                    row = worst(group_rows, index, part)
                    if row is None:
                        cells.append("-")
                        continue
                    timed = True
                    value = row[index][part]
                    cells.append(f"{value:.1f}")
                    if value < 0:
                        verdict = "MISS"
                        side = ("top", "tile", "flat")[part]
                        check = "setup" if index == 6 else "hold"
                        problems.append(f"{mode} {name}: {check} on the {side} side {value:.1f} ps at "
                                        f"{row[2]}/{row[3]}")
            if not timed:
                verdict = "static"
            cells.append(verdict)
            rows.append(cells)
    print_table(("mode", "ports", "budget", "top uses", "setup top", "setup tile", "setup flat",
                 "hold top", "hold tile", "hold flat", "verdict"), rows)
    print("Top uses: for an input, the latest arrival at the pin after the tile's mean clock arrival;")
    print("for an output, the time from the pin to the top's capture register that the budget counts.")
    for (mode, group), names in sorted(unused.items()):
        print(f"{mode}: {len(names)} {group} outputs reach nothing at the top, first {names[0]}.")
    for mode in MODES:
        budget = budget_of[mode]
        print(f"{mode}: period {budget['period']:.0f} ps, inputs {budget['input_pct']:g} % "
              f"({budget['input_max']:.0f} ps after the tile's mean clock arrival), outputs {budget['output_pct']:g} % "
              f"(the tile drives within {budget['period'] - budget['output_max']:.0f} ps, "
              f"less {budget['setup_uncertainty']:g} ps of uncertainty).")
    print()

    if arguments.csv:
        with arguments.csv.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["mode", "group", "instance", "pin", "direction", "mean_clock_ss_ps",
                             "setup_top_ps", "setup_tile_ps", "setup_flat_ps",
                             "hold_top_ps", "hold_tile_ps", "hold_flat_ps"])
            for row in all_rows:
                values = []
                for part in (row[6], row[7]):
                    values += [f"{value:.1f}" for value in part[:3]] if part else ["", "", ""]
                writer.writerow(list(row[:5]) + [f"{row[5]:.1f}"] + values)

    if problems:
        for problem in problems:
            print(f"tile_port_table: {problem}", file=sys.stderr)
        print(f"tile_port_table: FAIL, {len(problems)} problems", file=sys.stderr)
        return 1
    print("tile_port_table: every tile port meets its budget on both sides, and flat timing meets everywhere")
    return 0


if __name__ == "__main__":
    sys.exit(main())
