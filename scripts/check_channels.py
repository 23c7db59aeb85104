"""Holds the plain channels between the top's tiles to the specification's 12 um.

Reads a DEF of the top (die area and the placed cpr_tile components) and the
tile's LEF (its SIZE). Two tiles are neighbours when they overlap across the
gap and no tile lies between them. The gap between a west tile (N) and an
east tile (FN) whose pin edges face each other is the spine; every other gap
between neighbours is a plain channel and must be at most 12 um wide. Prints
every channel, the spine and the margins. Exits 1 on a wide channel, an
overlap, a tile outside the die, or an input that cannot be read.
"""
import argparse
import re
import sys

LIMIT = 12.0
EPSILON = 1e-6


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not area:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    die = [int(v) / scale for v in area.groups()]
    tiles = []
    pattern = (r"-\s+(\S+)\s+cpr_tile\b[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for name, x, y, orient in re.findall(pattern, text):
        tiles.append({"name": name, "x": int(x) / scale, "y": int(y) / scale, "orient": orient})
    if not tiles:
        raise ValueError(f"{path}: no placed cpr_tile component")
    return die, tiles


def tile_size(path):
    text = open(path).read()
    match = re.search(r"MACRO\s+cpr_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"{path}: no SIZE for MACRO cpr_tile")
    return float(match.group(1)), float(match.group(2))


def overlap(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", default="build/tile/views/cpr_tile.lef", help="the tile's LEF")
    args = parser.parse_args()
    try:
        die, tiles = read_def(args.def_file)
        width, height = tile_size(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL channels: {error}")
        return 1

    failures = []
    for tile in tiles:
        rotated = tile["orient"] in ("E", "W", "FE", "FW")
        tile["x1"] = tile["x"] + (height if rotated else width)
        tile["y1"] = tile["y"] + (width if rotated else height)
        if tile["x"] < die[0] - EPSILON or tile["y"] < die[1] - EPSILON or \
                tile["x1"] > die[2] + EPSILON or tile["y1"] > die[3] + EPSILON:
            failures.append(f"{tile['name']} lies outside the die")

    channels = []
    spines = []
    for a in tiles:
        for b in tiles:
            if a is b:
                continue
            # b east of a, overlapping in y, nothing in between
            if overlap(a["y"], a["y1"], b["y"], b["y1"]) > EPSILON and b["x"] >= a["x"] + EPSILON:
                between = [c for c in tiles if c is not a and c is not b
                           and overlap(a["y"], a["y1"], c["y"], c["y1"]) > EPSILON
                           and a["x"] < c["x"] < b["x"]]
                if not between:
                    gap = round(b["x"] - a["x1"], 3)
                    if a["orient"] == "N" and b["orient"] == "FN":
                        spines.append((gap, a["name"], b["name"]))
                    else:
                        channels.append(("column", gap, a["name"], b["name"]))
            # b north of a, overlapping in x, nothing in between
            if overlap(a["x"], a["x1"], b["x"], b["x1"]) > EPSILON and b["y"] >= a["y"] + EPSILON:
                between = [c for c in tiles if c is not a and c is not b
                           and overlap(a["x"], a["x1"], c["x"], c["x1"]) > EPSILON
                           and a["y"] < c["y"] < b["y"]]
                if not between:
                    channels.append(("row", round(b["y"] - a["y1"], 3), a["name"], b["name"]))

    for kind, gap, first, second in sorted(channels, key=lambda c: (-c[1], c[2])):
        verdict = "ok" if -EPSILON <= gap <= LIMIT + EPSILON else "FAIL"
        print(f"{verdict:4s} {kind} channel {gap:7.3f} um  {first} | {second}")
        if gap < -EPSILON:
            failures.append(f"{first} and {second} overlap by {-gap:.3f} um")
        elif gap > LIMIT + EPSILON:
            failures.append(f"{kind} channel {first} | {second} is {gap:.3f} um, over {LIMIT} um")
    if spines:
        narrowest = min(s[0] for s in spines)
        print(f"spine {narrowest:.3f} um at its narrowest ({len(spines)} facing pairs)")
    else:
        failures.append("no west tile faces an east tile across a spine")
    margins = {"west": min(t["x"] for t in tiles) - die[0], "south": min(t["y"] for t in tiles) - die[1],
               "east": die[2] - max(t["x1"] for t in tiles), "north": die[3] - max(t["y1"] for t in tiles)}
    print("margins " + ", ".join(f"{edge} {value:.3f} um" for edge, value in margins.items()))

    if failures:
        for failure in failures:
            print(f"FAIL channels: {failure}")
        return 1
    print(f"PASS channels: {len(tiles)} tiles, {len(channels)} plain channels, widest "
          f"{max((c[1] for c in channels), default=0):.3f} um (limit {LIMIT} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
