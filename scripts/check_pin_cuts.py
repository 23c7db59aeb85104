"""Cut spacing around the pins of a hardened block placed in a parent's GDS.

Reads the parent's merged GDS, the block's abstract LEF (its pin shapes) and
the kit's KLayout technology file (its layer map), and the parent's DEF for
the instance names if given. Every instance of the block
in the top cell is found in the GDS. Around each pin shape of each instance a
window is opened, the pin shape grown by --margin; every shape of the cut
layer that touches a window, from any level of the hierarchy, is measured
against every other for Euclidean spacing below --space, as the kit's deck
measures it. Each pair found is printed with its place and the nearest pin.

Writes nothing. Exits 1 on a pair below the spacing, and also when no
instance, pin or cut shape is found or a file cannot be read.

    python3 scripts/check_pin_cuts.py --gds build/top/final.gds --lef build/tile/views/cpr_tile.lef \\
        --lyt $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt --layer V4 --space 0.033
"""

import argparse
import re
import sys

import klayout.db as db


class ReadError(Exception):
    pass


def layer_number(lyt, name):
    """GDS layer and datatype of a layer name, from the layer map of the technology file."""
    text = open(lyt).read()
    found = re.search(rf"'{re.escape(name)}\s*:\s*(\d+)/(\d+)'", text)
    if found is None:
        raise ReadError(f"{lyt}: layer {name} is not in its layer map")
    return int(found.group(1)), int(found.group(2))


def read_pins(lef):
    """Macro name and its pin shapes as (pin, layer, DBox in um)."""
    macro = None
    pins = []
    pin = layer = None
    in_obs = False
    for number, raw in enumerate(open(lef), 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise ReadError(f"{lef}: more than one MACRO")
            macro = words[1]
        elif words[0] == "PIN":
            pin, layer = words[1], None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER" and pin is not None and not in_obs:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and not in_obs:
            if len(words) != 5 or layer is None:
                raise ReadError(f"{lef}:{number}: cannot read '{raw.strip()}'")
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            pins.append((pin, layer, db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] in ("POLYGON", "PATH", "VIA") and pin is not None and not in_obs:
            raise ReadError(f"{lef}:{number}: {words[0]} pin shapes are not read")
    if macro is None or not pins:
        raise ReadError(f"{lef}: no MACRO with pin shapes")
    return macro, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the parent's merged GDS")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--layer", required=True, help="cut layer name in the layer map, such as V4")
    parser.add_argument("--space", type=float, required=True, help="spacing in um, pairs below it fail")
    parser.add_argument("--def", dest="def_file", help="the parent's DEF, for instance names (1000 units per um)")
    parser.add_argument("--margin", type=float, default=1.0, help="window around each pin shape, um")
    args = parser.parse_args()

    try:
        gds_layer = layer_number(args.lyt, args.layer)
        macro, pins = read_pins(args.lef)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ReadError, RuntimeError) as error:
        print(f"check_pin_cuts: {error}", file=sys.stderr)
        return 1
    if len(layout.top_cells()) != 1:
        print(f"check_pin_cuts: {args.gds} has {len(layout.top_cells())} top cells", file=sys.stderr)
        return 1
    top = layout.top_cells()[0]
    cut_index = layout.find_layer(*gds_layer)
    if cut_index is None:
        print(f"check_pin_cuts: {args.gds} has no {args.layer} ({gds_layer[0]}/{gds_layer[1]})", file=sys.stderr)
        return 1
    instances = [inst for inst in top.each_inst() if inst.cell.name == macro]
    if not instances:
        print(f"check_pin_cuts: {args.gds} places no {macro} in {top.name}", file=sys.stderr)
        return 1

    # Instance names from the DEF, by the lower left corner of each placed outline
    names = {}
    if args.def_file:
        text = open(args.def_file).read()
        for found in re.finditer(rf"^\s*-\s+(\S+)\s+{re.escape(macro)}\s+.*?\+\s+(?:FIXED|PLACED)\s+"
                                 rf"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
            names[(int(found.group(2)), int(found.group(3)))] = found.group(1).replace("\\", "")
        if not names:
            print(f"check_pin_cuts: {args.def_file} places no {macro}", file=sys.stderr)
            return 1

    # Windows in the top cell's frame, one for each pin shape of each instance
    dbu = layout.dbu
    windows = []
    for inst in instances:
        trans = inst.dcplx_trans
        corner = inst.dbbox().p1
        name = names.get((round(corner.x * 1000), round(corner.y * 1000)), f"{macro} at ({corner.x}, {corner.y})")
        for pin, _, box in pins:
            placed = trans * box
            windows.append((name, pin, placed, placed.enlarged(args.margin, args.margin)))
    window_region = db.Region()
    for *_, window in windows:
        window_region.insert(window.to_itype(dbu))
    window_region.merge()

    cuts = db.Region(top.begin_shapes_rec(cut_index))
    cuts = cuts.interacting(window_region)
    if cuts.is_empty():
        print(f"check_pin_cuts: no {args.layer} shape near any pin of {macro}", file=sys.stderr)
        return 1
    pairs = cuts.space_check(round(args.space / dbu), False, db.Region.Euclidian)

    failed = 0
    for pair in pairs.each():
        a, b = pair.first.to_dtype(dbu), pair.second.to_dtype(dbu)
        centre = db.DPoint((a.p1.x + a.p2.x + b.p1.x + b.p2.x) / 4, (a.p1.y + a.p2.y + b.p1.y + b.p2.y) / 4)
        distance = pair.distance() * dbu
        owner, pin, _, _ = min(windows, key=lambda w: w[2].center().distance(centre))
        print(f"{args.layer} spacing {distance * 1000:.1f} nm < {args.space * 1000:.1f} nm at "
              f"({centre.x:.3f}, {centre.y:.3f}) um, nearest pin {owner}/{pin}")
        failed += 1
    print(f"check_pin_cuts: {len(instances)} instances of {macro}, {len(pins)} pin shapes each, "
          f"{cuts.count()} {args.layer} shapes within {args.margin} um of a pin, {failed} pairs "
          f"below {args.space * 1000:.1f} nm")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
