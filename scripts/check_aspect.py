"""Holds the top's outline to the specification's aspect ratio (at most 1.2:1).

Reads a DEF (its UNITS and DIEAREA) and prints the outline and its aspect
ratio. Exits 1 if the die is not a rectangle, the ratio is over the limit, or
the DEF cannot be read.
"""
import argparse
import re
import sys

LIMIT = 1.2


def outline(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not area:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        points = outline(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL aspect: {error}")
        return 1
    if len(points) != 2:
        print(f"FAIL aspect: the die is a polygon of {len(points)} points, not a rectangle")
        return 1
    (x0, y0), (x1, y1) = points
    width, height = x1 - x0, y1 - y0
    ratio = max(width, height) / min(width, height)
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"{verdict} aspect: outline {width:.3f} x {height:.3f} um, ratio {ratio:.3f}:1 (limit {LIMIT}:1)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
