"""Lists the spare cells of each level's routed DEF, used and left.

Reads one routed DEF per level (--level NAME=DEF). Spare cells are named
spare_CLUSTER_KIND_N, with a tie cell spare_CLUSTER_tie whose net spare_CLUSTER_tie_lo
holds every input of a spare that is left. A spare counts as used when any of its pins
lies on another net. Prints, per level, the clusters, the cells by kind, and each used
spare with its place and the nets on its pins. Exits 1 if a DEF cannot be read or holds no
spare cell.
"""

import argparse
import re
import sys


def read(def_path):
    cells, pins, units = {}, {}, 1000.0
    section = None
    current = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (spare_\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                for inst, pin in re.findall(r"\( (spare_\S+) (\S+) \)", line):
                    pins.setdefault(inst, []).append((pin, current))
    return cells, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", action="append", required=True, help="NAME=DEF")
    args = parser.parse_args()
    status = 0
    for level in args.level:
        name, def_path = level.split("=", 1)
        try:
            cells, pins = read(def_path)
        except OSError as error:
            print(f"spare_report: {error}", file=sys.stderr)
            return 1
        if not cells:
            print(f"spare_report: {name}: no spare cell in {def_path}", file=sys.stderr)
            status = 1
            continue
        clusters = sorted({int(re.match(r"spare_(\d+)_", c).group(1)) for c in cells})
        used, left = [], []
        kinds = {}
        for cell, (master, x, y) in sorted(cells.items()):
            if cell.endswith("_tie"):
                continue
            cluster = re.match(r"spare_(\d+)_", cell).group(1)
            tie = f"spare_{cluster}_tie_lo"
            on_other = [(pin, net) for pin, net in pins.get(cell, []) if net != tie]
            kinds.setdefault(master, [0, 0])
            if on_other:
                used.append((cell, master, x, y, on_other))
                kinds[master][0] += 1
            else:
                left.append(cell)
                kinds[master][1] += 1
        ties = sum(1 for c in cells if c.endswith("_tie"))
        print(f"{name}: {len(clusters)} clusters, {len(cells)} spare cells ({ties} tie cells); "
              f"{len(used)} used, {len(left)} left ({def_path})")
        for master, (u, l) in sorted(kinds.items()):
            print(f"  {master:24s} used {u:3d}  left {l:3d}")
        for cell, master, x, y, on_other in used:
            nets = ", ".join(f"{pin}={net}" for pin, net in sorted(on_other))
            print(f"  used: {cell} {master} at ({x:.3f}, {y:.3f}): {nets}")
    return status


if __name__ == "__main__":
    sys.exit(main())
