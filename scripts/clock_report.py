"""Insertion delay and skew of the core clock across the whole hierarchy.

Reads the arrival files that flow/top/clock_report.tcl writes from flat timing of the
top with every tile's own netlist and extraction, one file per corner: a line per
register clock pin with its level (top or u_tile[N]) and its late and early arrival in
ps from the clock port. Writes a table per corner to standard output: registers,
latest arrival and spread for each level and for the whole block. The insertion delay
is the latest late arrival; the skew is the spread of the late arrivals over every
register, so each register carries the same 5 % derate. Exits 1 when a corner has no
registers, a level is missing, or a limit is missed.

    python3 scripts/clock_report.py build/top/clock_arrivals_ss.txt build/top/clock_arrivals_ff.txt \
        --tiles 16 --max-insertion 590 --max-skew 100
"""

import argparse
import pathlib
import sys


def read_arrivals(path):
    """Returns {level: [(pin, late, early), ...]}."""
    levels = {}
    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        words = raw.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: expected pin, level, late and early arrival")
        pin, level, late, early = words[0], words[1], float(words[2]), float(words[3])
        levels.setdefault(level, []).append((pin, late, early))
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals", nargs="+", help="one file per corner, named clock_arrivals_CORNER.txt")
    parser.add_argument("--tiles", type=int, required=True, help="tile instances that must appear")
    parser.add_argument("--max-insertion", type=float, default=590.0, help="ps, at SS with derates")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps, across the hierarchy")
    args = parser.parse_args()

    failures = []
    for path in args.arrivals:
        corner = pathlib.Path(path).stem.rsplit("_", 1)[-1].upper()
        try:
            levels = read_arrivals(path)
        except (OSError, ValueError) as error:
            failures.append(f"{corner}: {error}")
            continue
        expected = {"top"} | {f"u_tile[{index}]" for index in range(args.tiles)}
        missing = sorted(expected - set(levels))
        if missing:
            failures.append(f"{corner}: no registers of {', '.join(missing[:4])}"
                            + (f" and {len(missing) - 4} more" if len(missing) > 4 else ""))
            continue

        print(f"corner {corner}")
        print(f"  {'level':<12} {'registers':>9} {'earliest':>9} {'latest':>9} {'spread':>8}  (late arrivals, ps)")
        everything = []
        for level in sorted(levels, key=lambda name: (name != "top", len(name), name)):
            late = [arrival for _, arrival, _ in levels[level]]
            everything.extend(levels[level])
            print(f"  {level:<12} {len(late):>9} {min(late):>9.1f} {max(late):>9.1f} {max(late) - min(late):>8.1f}")
        latest = max(everything, key=lambda row: row[1])
        earliest = min(everything, key=lambda row: row[1])
        insertion = latest[1]
        skew = latest[1] - earliest[1]
        print(f"  {'whole block':<12} {len(everything):>9} {earliest[1]:>9.1f} {insertion:>9.1f} {skew:>8.1f}")
        print(f"  latest  {latest[0]}")
        print(f"  earliest {earliest[0]}")

        verdict = "PASS" if skew <= args.max_skew else "FAIL"
        print(f"{verdict} skew {corner}: {skew:.1f} ps (limit {args.max_skew:.0f} ps)")
        if verdict == "FAIL":
            failures.append(f"{corner}: skew {skew:.1f} ps over {args.max_skew:.0f} ps")
        if corner == "SS":
            verdict = "PASS" if insertion <= args.max_insertion else "FAIL"
            print(f"{verdict} insertion {corner}: {insertion:.1f} ps (limit {args.max_insertion:.0f} ps)")
            if verdict == "FAIL":
                failures.append(f"{corner}: insertion {insertion:.1f} ps over {args.max_insertion:.0f} ps")

    if not any(pathlib.Path(path).stem.endswith("_ss") for path in args.arrivals):
        failures.append("no SS arrival file, so the insertion delay was not checked")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
