"""Utilization and outline of a placed or floorplanned block.

Reads a DEF file and the cell LEF files. Prints the core's size (the union
of the placement rows), the area of the logic cells, of taps and of fill, and
utilization with and without taps. With --starting PCT it also holds the
utilization of the logic cells (the starting utilization, measured with scan
flops in) to PCT within --tolerance points, and fails outside it. Fails too
when the DEF has no rows or a cell has no LEF size.

    python3 scripts/utilization.py --def BLOCK.def --lef CELLS.lef... [--starting 58 --tolerance 0.5]
"""

import argparse
import sys

from def_reader import DefError, read_def, read_lef_sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--starting", type=float)
    parser.add_argument("--tolerance", type=float, default=0.5)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        sizes, (site_width, row_height) = read_lef_sizes(args.lef)
    except DefError as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1
    if not design["rows"]:
        print(f"utilization: {args.def_file} has no rows", file=sys.stderr)
        return 1

    rows = design["rows"]
    left = min(r["x"] for r in rows)
    right = max(r["x"] + r["width"] for r in rows)
    bottom = min(r["y"] for r in rows)
    top = max(r["y"] + r["count"] * row_height for r in rows)
    core_area = sum(r["width"] * r["count"] * row_height for r in rows)

    areas = {"logic": 0.0, "taps": 0.0, "fill": 0.0}
    for cell in design["cells"].values():
        master = cell["master"]
        if master not in sizes:
            print(f"utilization: no LEF size for {master}", file=sys.stderr)
            return 1
        width, height = sizes[master]
        kind = "taps" if master.startswith("TAPCELL") else "fill" if master.startswith(("FILLER", "DECAP")) else "logic"
        areas[kind] += width * height

    logic_pct = 100.0 * areas["logic"] / core_area
    with_taps_pct = 100.0 * (areas["logic"] + areas["taps"]) / core_area
    print(f"core {right - left:.3f} x {top - bottom:.3f} um, {core_area:.1f} um2")
    print(f"logic cells {areas['logic']:.1f} um2, taps {areas['taps']:.1f} um2, fill {areas['fill']:.1f} um2")
    print(f"utilization {logic_pct:.2f} % of logic cells, {with_taps_pct:.2f} % with taps")

    if args.starting is not None:
        if abs(logic_pct - args.starting) > args.tolerance:
            print(f"utilization: FAIL, {logic_pct:.2f} % is not within {args.tolerance} of {args.starting} %")
            return 1
        print(f"utilization: starting utilization within {args.tolerance} of {args.starting} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
