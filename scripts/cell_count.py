"""Placed cells by level and in all.

Reads the DEF of each level (--level NAME=DEF) and the specification's limits
(signoff/NAME.limits.toml, key cells). Prints the cells of each level, leaving
out taps, fill and decap, and the block's total, in which each level counts as
often as the other levels' DEFs instantiate it. Fails when a DEF can't be read,
holds no cell, or a level has more cells than its limit.

    python3 scripts/cell_count.py --level cpr_top=TOP.def --level cpr_tile=TILE.def
"""

import argparse
import pathlib
import sys
import tomllib

from def_reader import PHYSICAL_ONLY, DefError, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--limits", default="signoff")
    args = parser.parse_args()

    levels = {}
    try:
        for entry in args.level:
            name, path = entry.split("=", 1)
            levels[name] = read_def(path)
    except (DefError, ValueError) as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 1

    failed = False
    counts = {}
    copies = {name: 1 for name in levels}
    for name, design in levels.items():
        cells = [c["master"] for c in design["cells"].values() if not PHYSICAL_ONLY.match(c["master"])]
        counts[name] = sum(1 for m in cells if m not in levels)
        for other in levels:
            placed = sum(1 for m in cells if m == other)
            if placed:
                copies[other] = placed
        limits = pathlib.Path(args.limits) / f"{name}.limits.toml"
        limit = tomllib.loads(limits.read_text()).get("cells") if limits.is_file() else None
        verdict = ""
        if counts[name] == 0:
            verdict = "FAIL: no cells"
            failed = True
        elif limit is None:
            verdict = f"FAIL: no cell limit in {limits}"
            failed = True
        elif counts[name] > limit:
            verdict = f"FAIL: over the limit of {limit}"
            failed = True
        else:
            verdict = f"within the limit of {limit}"
        print(f"{name:12s} {counts[name]:8d} cells  x{copies[name]:<3d} {verdict}")

    total = sum(counts[name] * copies[name] for name in levels)
    print(f"{'all':12s} {total:8d} cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
