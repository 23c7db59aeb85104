"""Feed points of the tile's supply for the sign-off IR check.

Reads the tile's LEF abstract and takes the M5 straps of each supply pin. The top
feeds the tile where its own M8 straps cross these pins: each rail has an M8 strap
every --pitch um, VSS --pitch/2 above VDD, and the first VDD crossing lies --phase um
above the tile's origin. Writes the [power] sources lines of the sign-off
configuration to standard output, one point at the middle of each crossing.

    python3 scripts/tile_ir_sources.py build/tile/views/cpr_tile.lef --pitch 10.8 --phase 2.7
"""

import argparse
import sys


def supply_straps(path, layer):
    """Returns {net: [(x0, y0, x1, y1), ...]} of the supply pins' shapes on layer."""
    straps = {}
    net = None
    use = None
    shape_layer = None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            net, use, shape_layer = words[1], None, None
        elif words[0] == "USE" and net:
            use = words[1]
        elif words[0] == "LAYER" and net:
            shape_layer = words[1]
        elif words[0] == "RECT" and net and use in ("POWER", "GROUND") and shape_layer == layer:
            straps.setdefault(net, []).append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == net:
            net = None
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--pitch", type=float, default=10.8, help="pitch of the top's straps of one rail, um")
    parser.add_argument("--phase", type=float, default=2.7, help="first VDD crossing above the origin, um")
    args = parser.parse_args()

    straps = supply_straps(args.lef, args.layer)
    if set(straps) != {"VDD", "VSS"}:
        print(f"tile_ir_sources: expected VDD and VSS straps on {args.layer}, found {sorted(straps)}", file=sys.stderr)
        return 1

    for net, start in (("VDD", args.phase), ("VSS", args.phase + args.pitch / 2)):
        points = []
        for x0, y0, x1, y1 in sorted(straps[net]):
            y = start
            while y <= y1:
                if y >= y0:
                    points.append(f'["{args.layer}", {(x0 + x1) / 2:.3f}, {y:.3f}]')
                y += args.pitch
        if not points:
            print(f"tile_ir_sources: no crossing on {net}", file=sys.stderr)
            return 1
        print(f"sources.{net} = [")
        for k in range(0, len(points), 4):
            print("    " + ", ".join(points[k:k + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
