"""Static IR drop of the whole block: the top's drop at the worst tile pin plus the tile's own.

Reads the two sign-off reports: the top's voltage files (ir/NET.voltage.csv, one row per
pin with its instance, layer, place and voltage) and report.json, whose power check must
say that each tile counted with its own run's power (else the tiles drew nothing in the
top's solve), and the tile's report.json, whose ir items give the tile's own drop per
rail in percent of the supply. For each rail the top's
drop at a tile pin is taken at the tile pin with the worst voltage (VDD: the lowest, VSS:
the highest), in percent of the supply. Writes a table per rail to standard output and
exits 1 when a sum passes the limit, or when a rail, a tile pin or a figure is missing.

    python3 scripts/ir_sum.py --top build/top/so_full --tile build/tile/so_full --volts 0.7 --limit 3
"""

import argparse
import csv
import json
import pathlib
import re
import sys

RAILS = ("VDD", "VSS")


def tile_drops(report_path):
    """Returns {rail: percent} from the ir items of a sign-off report.json."""
    report = json.loads(pathlib.Path(report_path).read_text())
    checks = report["checks"]
    if isinstance(checks, dict):
        ir = checks.get("ir")
    else:
        ir = next((check for check in checks if check.get("name") == "ir"), None)
    if not ir:
        raise ValueError(f"{report_path} has no ir check")
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    return drops


def tiles_counted(report_path):
    """Raises unless the top's run counted each tile with its own run's power."""
    report = json.loads(pathlib.Path(report_path).read_text())
    checks = report["checks"]
    power = checks.get("power") if isinstance(checks, dict) else next(
        (check for check in checks if check.get("name") == "power"), None)
    if not power:
        raise ValueError(f"{report_path} has no power check")
    notes = " ".join(power.get("notes", []))
    if "of its own run" not in notes:
        raise ValueError(f"{report_path}: the tiles' own power was not counted ({notes.strip() or 'no note'})")


def top_drop_at_tiles(voltage_path, rail, volts, tile_pattern):
    """Returns (percent, instance, x, y) at the tile pin with the worst voltage."""
    worst = None
    with open(voltage_path, newline="") as handle:
        for row in csv.DictReader(handle):
            instance = row["Instance"].replace("\\", "")
            if not re.fullmatch(tile_pattern, instance):
                continue
            voltage = float(row["Voltage"])
            drop = volts - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, instance, float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise ValueError(f"{voltage_path} holds no pin of an instance matching {tile_pattern}")
    drop, instance, x, y = worst
    return 100.0 * drop / volts, instance, x, y


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--tile", required=True, help="the tile's sign-off output folder")
    parser.add_argument("--volts", type=float, default=0.7, help="supply of the power corner, V")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
    parser.add_argument("--tiles", default=r"u_tile\[\d+\]", help="regular expression of tile instances")
    args = parser.parse_args()

    failures = []
    try:
        tile = tile_drops(pathlib.Path(args.tile) / "report.json")
    except (OSError, ValueError, KeyError) as error:
        tile = {}
        failures.append(f"tile report: {error}")

    try:
        tiles_counted(pathlib.Path(args.top) / "report.json")
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"top report: {error}")

    print(f"{'rail':<5} {'top at tile pin':>16} {'tile':>8} {'sum':>8} {'limit':>7}  worst tile pin")
    for rail in RAILS:
        try:
            top, instance, x, y = top_drop_at_tiles(pathlib.Path(args.top) / "ir" / f"{rail}.voltage.csv",
                                                    rail, args.volts, args.tiles)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{rail}: top report: {error}")
            continue
        if rail not in tile:
            failures.append(f"{rail}: the tile report has no drop for this rail")
            continue
        total = top + tile[rail]
        verdict = "ok" if total <= args.limit else "over"
        print(f"{rail:<5} {top:>15.3f}% {tile[rail]:>7.3f}% {total:>7.3f}% {args.limit:>6.1f}%  "
              f"{instance} ({x:.2f}, {y:.2f}) {verdict}")
        if total > args.limit:
            failures.append(f"{rail}: {total:.3f} % over {args.limit} %")

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS ir_sum: every rail within the limit")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
