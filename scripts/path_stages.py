"""Worst setup paths of the tile, by pipeline stage.

Reads a full report_checks listing of setup paths and, optionally, a listing
of every endpoint (report_checks -format end). Writes to standard output a
table of the listed paths: slack, data arrival, cells on the path, start and
end, and the pipeline stage of the specification that the path belongs to,
which is the stage of the register (or port) that captures it. With the
endpoint listing it adds the worst slack and the endpoint count of each stage.

    python3 scripts/path_stages.py PATHS.txt [ENDS.txt]
"""

import re
import sys

# Capturing register or port, by name, to the stage of the specification's pipeline table
STAGES = [
    (r"^(rst_n_edge|sym_valid_edge|sym_data_edge)", "3 tile input register"),
    (r"^u_cfg\.", "configuration (tile_cfg)"),
    (r"u_rot\..*product_", "4 rotation products"),
    (r"u_rot\..*rotated_", "5 rotation sums, round, saturate"),
    (r"u_slice\..*error", "6 slice and error"),
    (r"u_dly\..*error_sym", "6 delay line (slice stage)"),
    (r"u_slice\..*distance", "7 squared distance"),
    (r"u_dly\..*distance_sym", "7 delay line (distance stage)"),
    (r"u_wsum\.", "8 window sums"),
    (r"u_dly\.", "8 delay line and output register"),
    (r"^(product|rotated|error|distance)_valid|^pair_count|^res_valid", "valid pipeline"),
    (r"u_cg_(\w+)\.u_icg", "clock-gate enable"),
    (r"^res_", "8 tile output port"),
    (r"^scan_out", "scan chain output port"),
]


def stage_of(endpoint):
    for pattern, stage in STAGES:
        found = re.search(pattern, endpoint)
        if found:
            if stage == "clock-gate enable":
                return f"clock-gate enable ({found.group(1)})"
            return stage
    return "other"


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        arrival = re.search(r"(-?\d+\.\d+)\s+data arrival time", block)
        if not (start and end and slack):
            continue
        cells = {m.group(1) for m in re.finditer(r"\s(\S+)/\w+ \((\w+)\)\s*$", block, re.M)}
        yield {"start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)),
               "arrival": float(arrival.group(1)) if arrival else None, "cells": len(cells)}


def ends(text):
    for found in re.finditer(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)",
                             text, re.M):
        yield found.group(1), float(found.group(4))


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    found = list(paths(open(sys.argv[1]).read()))
    if not found:
        print(f"path_stages: no path in {sys.argv[1]}", file=sys.stderr)
        return 1
    print(f"{'slack ps':>9}  {'arrival ps':>10}  {'cells':>5}  {'stage':34}  start -> end")
    for path in found:
        arrival = f"{path['arrival']:.1f}" if path["arrival"] is not None else "-"
        print(f"{path['slack']:9.1f}  {arrival:>10}  {path['cells']:5d}  {stage_of(path['end']):34}  "
              f"{path['start']} -> {path['end']}")

    if len(sys.argv) == 3:
        worst = {}
        for endpoint, slack in ends(open(sys.argv[2]).read()):
            stage = stage_of(endpoint)
            count, least, name = worst.get(stage, (0, None, None))
            if least is None or slack < least:
                least, name = slack, endpoint
            worst[stage] = (count + 1, least, name)
        if not worst:
            print(f"path_stages: no endpoint in {sys.argv[2]}", file=sys.stderr)
            return 1
        print()
        print(f"{'worst ps':>9}  {'ends':>5}  {'stage':34}  worst endpoint")
        for stage, (count, least, name) in sorted(worst.items(), key=lambda item: item[1][1]):
            print(f"{least:9.1f}  {count:5d}  {stage:34}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
