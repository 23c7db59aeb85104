"""Feed points of the top's supply for the sign-off IR check: the bump arrays.

Reads the top's DEF (its die and the M9 straps of VDD and VSS in SPECIALNETS). The block
is fed from two bump arrays on M9, one per rail, each of --pitch um in x and y, the VSS
array offset from the VDD array by --offset um in both directions (or in x alone, so that
both rails share each row of bumps), both centred on the die. A bump is a square pad of --pad um; it feeds each strap of its own rail that passes
under the pad, at the bump's height. Writes the [power] sources lines of the sign-off
configuration to standard output, and fails when a bump has no strap of its rail.

    python3 scripts/top_ir_sources.py build/top/final.def --pitch 50 --offset 25 --pad 16
"""

import argparse
import math
import re
import sys


def read_def(path):
    """Returns the die (x0, y0, x1, y1) in um and {net: [(x, y0, y1), ...]} of M9 straps."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(float(value) / units for value in die.groups())
    section = re.search(r"\nSPECIALNETS\s+\d+\s*;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        raise ValueError(f"{path} has no SPECIALNETS")
    straps = {}
    for block in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        net = name.group(1)
        for match in re.finditer(r"(?:ROUTED|NEW)\s+M9\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", block):
            _, x0, y0, x1, y1 = match.groups()
            if x1 != "*" and x1 != x0:
                continue
            y1 = y0 if y1 == "*" else y1
            low, high = sorted((float(y0) / units, float(y1) / units))
            straps.setdefault(net, []).append((float(x0) / units, low, high))
    return die, straps


def array(start, end, pitch, offset):
    """Bump centres along one axis for the first rail and for the offset rail."""
    count = int(math.floor((end - start - offset) / pitch)) + 1
    first = start + (end - start - offset - (count - 1) * pitch) / 2
    return [first + k * pitch for k in range(count)], [first + offset + k * pitch for k in range(count)
                                                       if first + offset + k * pitch < end]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--offset", type=float, default=25.0, help="VSS array offset from VDD, um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump's pad, um")
    parser.add_argument("--offset-in", choices=("xy", "x"), default="xy",
                        help="offset the VSS array in x and y (a checkerboard), or in x alone (shared rows)")
    args = parser.parse_args()

    try:
        die, straps = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"top_ir_sources: {error}", file=sys.stderr)
        return 1
    if set(straps) < {"VDD", "VSS"}:
        print(f"top_ir_sources: expected M9 straps of VDD and VSS, found {sorted(straps)}", file=sys.stderr)
        return 1

    x0, y0, x1, y1 = die
    columns = dict(zip(("VDD", "VSS"), array(x0, x1, args.pitch, args.offset)))
    if args.offset_in == "xy":
        rows = dict(zip(("VDD", "VSS"), array(y0, y1, args.pitch, args.offset)))
    else:
        shared = array(y0, y1, args.pitch, 0.0)[0]
        rows = {"VDD": shared, "VSS": shared}
    for net in ("VDD", "VSS"):
        points = []
        bumps = 0
        for y in rows[net]:
            for x in columns[net]:
                under = sorted({round(sx, 3) for sx, low, high in straps[net]
                                if abs(sx - x) <= args.pad / 2 and low <= y <= high})
                if not under:
                    print(f"top_ir_sources: the {net} bump at ({x:.1f}, {y:.1f}) has no {net} strap under it",
                          file=sys.stderr)
                    return 1
                bumps += 1
                points.extend(f'["M9", {sx:.3f}, {y:.3f}]' for sx in under)
        print(f"# {net}: {bumps} bumps, {len(points)} points")
        print(f"sources.{net} = [")
        for k in range(0, len(points), 4):
            print("    " + ", ".join(points[k:k + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
