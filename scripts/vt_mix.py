"""Threshold-voltage mix by level and in all.

Reads the DEF of each level (--level NAME=DEF) and counts its cells by flavour
(LVT, SLVT, RVT), leaving out taps, fill and decap. A level counts as often as
the other levels' DEFs instantiate it. Fails when a DEF can't be read, when a
cell has no known flavour, or when SLVT exceeds the specification's 32 % of the
cells at any level or in the whole block.

    python3 scripts/vt_mix.py --level cpr_top=TOP.def --level cpr_tile=TILE.def
"""

import argparse
import collections
import sys

from def_reader import PHYSICAL_ONLY, DefError, flavour, read_def

SLVT_LIMIT_PCT = 32.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF")
    args = parser.parse_args()

    levels = {}
    try:
        for entry in args.level:
            name, path = entry.split("=", 1)
            levels[name] = read_def(path)
    except (DefError, ValueError) as error:
        print(f"vt_mix: {error}", file=sys.stderr)
        return 1

    failed = False
    mixes = {}
    copies = {name: 1 for name in levels}
    for name, design in levels.items():
        mix = collections.Counter()
        for cell in design["cells"].values():
            master = cell["master"]
            if PHYSICAL_ONLY.match(master) or master in levels:
                continue
            kind = flavour(master)
            if kind is None:
                print(f"vt_mix: {name}: no flavour known for {master}", file=sys.stderr)
                failed = True
                continue
            mix[kind] += 1
        mixes[name] = mix
        for other in levels:
            placed = sum(1 for c in design["cells"].values() if c["master"] == other)
            if placed:
                copies[other] = placed

    whole = collections.Counter()
    for name, mix in mixes.items():
        total = sum(mix.values())
        share = 100.0 * mix["SLVT"] / total if total else 100.0
        verdict = "ok" if total and share <= SLVT_LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:12s} LVT {mix['LVT']:7d}  SLVT {mix['SLVT']:7d}  RVT {mix['RVT']:7d}  "
              f"SLVT {share:5.1f} %  x{copies[name]}  {verdict}")
        for kind, count in mix.items():
            whole[kind] += count * copies[name]
    total = sum(whole.values())
    share = 100.0 * whole["SLVT"] / total if total else 100.0
    verdict = "ok" if total and share <= SLVT_LIMIT_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{'all':12s} LVT {whole['LVT']:7d}  SLVT {whole['SLVT']:7d}  RVT {whole['RVT']:7d}  "
          f"SLVT {share:5.1f} %  limit {SLVT_LIMIT_PCT:.0f} %  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
