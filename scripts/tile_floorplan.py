"""Outline and pin plan of the tile.

Reads the synthesized netlist and the cell LEF files, and writes a Tcl file
for the floorplan stage that sets the die and core boxes and lists every
signal pin with its edge, layer and position.

The core is square and sized for 58 % utilization of the cells as they will
be after the scan swap (each DFFHQN counted as its SDFH twin). All signal
pins sit on one edge, the spine edge: inputs and the clock in the middle,
the outputs of test phase 0 in one half and those of test phase 1 in the
other.

    python3 scripts/tile_floorplan.py --netlist NET.v --lef CELLS.lef... --out PLAN.tcl
"""

import argparse
import math
import pathlib
import re
import sys

# OUTLINE
UTILIZATION = 0.58          # starting utilization, with scan flops in
CORE_MARGIN_UM = 1.08       # die edge to core: room for pins and row ends, four rows high

# PINS
PIN_EDGE = "east"           # spine edge of a west-bank tile; the top mirrors east-bank tiles
PIN_LAYER = "M4"            # horizontal layer for pins on a vertical edge
TRACK_OFFSET_UM = 0.012     # M4 tracks of the platform
TRACK_PITCH_UM = 0.048
MIDDLE_PITCH_TRACKS = 4     # inputs: every fourth track, to leave the router room at the edge
END_CLEARANCE_UM = 2.0      # no pin near the die corners
CLOCK = "clk"

# Pin order of the middle group, from the clock outwards: the derotated pair on
# one side, configuration, reset, strap and test pins on the other.
UPPER_MIDDLE = ["sym_in_valid", "sym_in_data"]
LOWER_MIDDLE = ["cfg_apply", "cfg_qam", "cfg_wr", "cfg_tile", "cfg_phase", "cfg_cos", "cfg_sin",
                "rst_n", "tile_id", "scan_en", "scan_in", "scan_out", "res_valid"]

# Result buses carry four fields: phase 0 symbol 0, phase 0 symbol 1,
# phase 1 symbol 0, phase 1 symbol 1 (least significant first).
RESULT_BUSES = ["res_wsum", "res_sym"]


def lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name = (words[0], words[1])
            elif words[0] == "SIZE" and name:
                width, height = float(words[1]), float(words[3])
                if name[0] == "MACRO":
                    sizes[name[1]] = (width, height)
                elif site is None:
                    site = (width, height)
            elif words[0] == "END" and name and len(words) > 1 and words[1] == name[1]:
                name = None
    if site is None:
        raise ValueError("no SITE in the LEF files")
    return sizes, site


def netlist(path):
    text = pathlib.Path(path).read_text()
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        high = int(width[1:].split(":")[0]) if width else None
        for name in names.split(","):
            name = name.strip()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(high + 1)]
            ports.append((name, direction, bits))
    masters = re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M)
    masters = [m for m in masters if m not in ("module", "input", "output", "wire", "assign")]
    return ports, masters


def scan_twin(master):
    found = re.match(r"DFFHQN(x\d+)_ASAP7_75t_(\w+)$", master)
    return f"SDFH{found.group(1)}_ASAP7_75t_{found.group(2)}" if found else master


def track(y):
    k = round((y - TRACK_OFFSET_UM) / TRACK_PITCH_UM)
    return TRACK_OFFSET_UM + k * TRACK_PITCH_UM


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, (site_width, row_height) = lef_sizes(args.lef)
    ports, masters = netlist(args.netlist)
    if not masters:
        print("tile_floorplan: no cells in the netlist", file=sys.stderr)
        return 1

    # CORE SIZE
    missing = sorted({m for m in masters if scan_twin(m) not in sizes})
    if missing:
        print(f"tile_floorplan: no LEF size for {missing[:5]}", file=sys.stderr)
        return 1
    area = sum(sizes[scan_twin(m)][0] * sizes[scan_twin(m)][1] for m in masters)
    flops = sum(1 for m in masters if scan_twin(m) != m)
    # A square core spans whole rows and whole sites.
    step = math.lcm(round(row_height * 1000), round(site_width * 1000)) / 1000
    rows = math.sqrt(area / UTILIZATION) / step
    core_side = min((math.floor(rows) * step, math.ceil(rows) * step),
                    key=lambda side: abs(area / side ** 2 - UTILIZATION))
    die_side = core_side + 2 * CORE_MARGIN_UM
    utilization = area / core_side ** 2

    # PIN PLAN
    by_name = {name: (direction, bits) for name, direction, bits in ports}
    phase_bits = {0: [], 1: []}
    for bus in RESULT_BUSES:
        bits = by_name[bus][1]
        half = len(bits) // 2
        phase_bits[0] += bits[:half]
        phase_bits[1] += bits[half:]
    upper = [b for name in UPPER_MIDDLE for b in by_name[name][1]]
    lower = [b for name in LOWER_MIDDLE for b in by_name[name][1]]
    placed = set(upper + lower + phase_bits[0] + phase_bits[1] + [CLOCK])
    unplanned = [b for name, _, bits in ports for b in bits if b not in placed]
    if unplanned:
        print(f"tile_floorplan: no place planned for {unplanned}", file=sys.stderr)
        return 1

    middle = die_side / 2
    pitch = MIDDLE_PITCH_TRACKS * TRACK_PITCH_UM
    places = [(CLOCK, track(middle))]
    places += [(b, track(middle + (i + 1) * pitch)) for i, b in enumerate(upper)]
    places += [(b, track(middle - (i + 1) * pitch)) for i, b in enumerate(lower)]
    top_of_middle = middle + (len(upper) + 1) * pitch
    bottom_of_middle = middle - (len(lower) + 1) * pitch
    high_end = die_side - END_CLEARANCE_UM
    low_end = END_CLEARANCE_UM
    # Phase 0 fills the upper half outwards from the middle group, phase 1 the lower half.
    for bits, start, end in ((phase_bits[0], top_of_middle, high_end), (phase_bits[1], bottom_of_middle, low_end)):
        spacing = (end - start) / len(bits)
        if abs(spacing) < 2 * TRACK_PITCH_UM:
            print("tile_floorplan: the edge is too short for the result pins", file=sys.stderr)
            return 1
        places += [(b, track(start + (i + 0.5) * spacing)) for i, b in enumerate(bits)]
    ys = [y for _, y in places]
    if len(set(round(y, 4) for y in ys)) != len(ys):
        print("tile_floorplan: two pins on one track", file=sys.stderr)
        return 1

    lines = [
        f"# Generated by scripts/tile_floorplan.py from {args.netlist}",
        f"# {len(masters)} cells, {flops} of them flops, {area:.1f} um2 with scan flops",
        f"# starting utilization {100 * utilization:.2f} %",
        f"set core_side {core_side:.3f}",
        f"set core_margin {CORE_MARGIN_UM:.3f}",
        f"set die_side {die_side:.3f}",
        f"set pin_edge {PIN_EDGE}",
        f"set pin_layer {PIN_LAYER}",
        "set pin_places {",
    ]
    lines += [f"  {{{name}}} {y:.3f}" for name, y in sorted(places, key=lambda p: p[1])]
    lines += ["}"]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"tile_floorplan: {len(masters)} cells, {area:.1f} um2 with scan flops, "
          f"core {core_side:.3f} um square, utilization {100 * utilization:.2f} %, {len(places)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
