"""Floorplan of cpr_top: outline, tile slots, spine and placement regions.

Reads the tile's LEF (its SIZE) and the tile count. Writes a Tcl file of plain
variables that the floorplan stage sources, and a JSON copy of the same plan
that the pin script and the placement report read. With --summary it only prints the
outline and aspect ratio for each tile count.
"""
import argparse
import json
import math
import re
import sys

# Tile corners on the tracks of the tile's pin layer (M4, y) and on the site and M5 grid (x);
# the outline on whole rows and M4 tracks.
X_GRID = 0.432
Y_GRID = 0.048
OUTLINE_GRID = 2.16
ROWS = 4


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def tile_size(lef_path):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+cpr_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"{lef_path}: no SIZE for MACRO cpr_tile")
    return float(match.group(1)), float(match.group(2))


def columns(n_tiles):
    """Columns west and east of the spine."""
    if n_tiles == 12:
        return 2, 1
    if 13 <= n_tiles <= 16:
        return 2, 2
    sys.exit(f"N_TILES {n_tiles} is outside 12 to 16")


def pair_slots(n_tiles):
    """Places of the tree's tile pairs, in pair order: (side, rows, column of each tile).

    Level 2 of the reduction joins tiles 2k and 2k+1, so each pair shares a
    side of the spine and its row node sits beside it. Row 0 is the south row.
    With 13 to 16 tiles each row holds a west and an east pair, inner tile
    first; with 13 to 15 the north row is left part empty, at the bank ends.
    With 12 tiles the west bank holds a pair a row and the single east column
    a pair every two rows.
    """
    if n_tiles == 12:
        west = [("west", [row, row], [0, 1]) for row in range(ROWS)]
        east = [("east", [row, row + 1], [0, 0]) for row in range(0, ROWS, 2)]
        return west + east
    columns(n_tiles)
    return [(side, [row, row], [0, 1]) for row in range(ROWS) for side in ("west", "east")]


def plan(n_tiles, tile_width, tile_height, spine, channel, margin, node_strip=8.0, pin_access=10.2):
    west, east = columns(n_tiles)

    # ROWS OF TILES
    row_y = [snap_up(margin, Y_GRID)]
    for row in range(1, ROWS):
        row_y.append(snap_down(row_y[-1] + tile_height + channel, Y_GRID))
    height = snap_up(row_y[-1] + tile_height + margin, OUTLINE_GRID)

    # COLUMNS: outer to inner in the west, inner to outer in the east
    west_x = [snap_up(margin, X_GRID)]
    for column in range(1, west):
        west_x.append(snap_down(west_x[-1] + tile_width + channel, X_GRID))
    west_x.reverse()
    spine_x0 = round(west_x[0] + tile_width, 3)
    east_x = [snap_up(spine_x0 + spine, X_GRID)]
    for column in range(1, east):
        east_x.append(snap_down(east_x[-1] + tile_width + channel, X_GRID))
    spine_x1 = east_x[0]
    width = snap_up(east_x[-1] + tile_width + margin, OUTLINE_GRID)

    # TILE SLOTS
    tiles = []
    pairs = pair_slots(n_tiles)
    for index in range(n_tiles):
        side, rows, slot_columns = pairs[index // 2]
        row, column = rows[index % 2], slot_columns[index % 2]
        x = west_x[column] if side == "west" else east_x[column]
        orient = "R0" if side == "west" else "MY"
        tiles.append({"index": index, "row": row, "side": side, "column": column,
                      "x": x, "y": row_y[row], "orient": orient})

    # CHANNELS BETWEEN NEIGHBOURING SLOTS
    channels = []
    for row in range(ROWS - 1):
        channels.append({"kind": "row", "between": [row, row + 1],
                         "width": round(row_y[row + 1] - row_y[row] - tile_height, 3)})
    for side, xs in (("west", west_x), ("east", east_x)):
        for column in range(len(xs) - 1):
            gap = abs(xs[column + 1] - xs[column]) - tile_width
            channels.append({"kind": "column", "side": side, "between": [column, column + 1],
                             "width": round(gap, 3)})

    # PLACEMENT REGIONS IN THE SPINE
    # Each row node (level 2 of the tree) takes a strip at the spine edge beside its pair;
    # the centre holds the upper tree levels and the loop; control sits at the north end.
    # The row cutting keeps rows about 10 um clear of the tiles' pin edges, so the strips
    # start just past that.
    spine_width = spine_x1 - spine_x0
    inner_x0 = spine_x0 + pin_access
    inner_x1 = spine_x1 - pin_access
    north_y0 = row_y[ROWS - 1] + tile_height / 2
    regions = {}
    for pair, (side, rows, _) in enumerate(pairs[:(n_tiles + 1) // 2]):
        y0 = row_y[min(rows)]
        y1 = min(row_y[max(rows)] + tile_height, north_y0)
        if side == "west":
            regions[f"node_{pair}"] = [inner_x0, y0, inner_x0 + node_strip, y1]
        else:
            regions[f"node_{pair}"] = [inner_x1 - node_strip, y0, inner_x1, y1]
    regions["centre"] = [inner_x0 + node_strip, row_y[1], inner_x1 - node_strip, row_y[2] + tile_height]
    regions["north"] = [inner_x0, north_y0, inner_x1, height]
    regions = {name: [round(value, 3) for value in box] for name, box in regions.items()}

    # ROW AREAS
    # The channels stay plain. Rows stand in the spine, where the logic is; in the south
    # margin west of it, where the clock trunk runs from the corner pin to the spine's foot;
    # and in the west margin beside the symbol input pins (port_margins), where each input's
    # buffer stands at its pin, so that the pin's net is short and the block's timing model
    # holds on those ports. The pins sit at the middle channel's west end, so the port margin
    # spans the channel and port_margin_reach beyond it on either side. The east margin has
    # no rows: the outputs' models agreed with flat timing with their drivers at the spine
    # (within 1 ps, run handoff-4), and rows there would widen the rows' extent, which is the
    # core that the layout's DEF gives, beyond release 1.0's.
    trunk = [0, 0, round(spine_x0, 3), row_y[0]]
    row_areas = [[spine_x0, 0, spine_x1, height], trunk]
    row_areas = [[round(value, 3) for value in box] for box in row_areas]

    middle_channel = [row_y[1] + tile_height, row_y[2]]
    port_margin_reach = 4.0
    margin_y0 = middle_channel[0] - port_margin_reach
    margin_y1 = middle_channel[1] + port_margin_reach
    west_edge = min(west_x)
    port_margins = {"west": [0, margin_y0, west_edge, margin_y1]}
    port_margins = {side: [round(value, 3) for value in box] for side, box in port_margins.items()}
    aspect = max(width, height) / min(width, height)
    return {
        "n_tiles": n_tiles, "tile": [tile_width, tile_height], "die": [0, 0, width, height],
        "spine": [spine_x0, 0, spine_x1, height], "spine_width": round(spine_width, 3),
        "margin": margin, "channel_limit": channel, "columns": [west, east],
        "row_y": row_y, "middle_channel": [round(v, 3) for v in middle_channel],
        "tiles": tiles, "channels": channels, "regions": regions, "row_areas": row_areas, "trunk": trunk,
        "port_margins": port_margins,
        "aspect_ratio": round(aspect, 4),
    }


def write_tcl(data, path):
    lines = [f"# Generated by scripts/floorplan_top.py for {data['n_tiles']} tiles; do not edit."]
    lines.append("set floorplan_die {%s}" % " ".join(str(v) for v in data["die"]))
    lines.append("set floorplan_spine {%s}" % " ".join(str(v) for v in data["spine"]))
    lines.append("set floorplan_tiles {}")
    for tile in data["tiles"]:
        lines.append("lappend floorplan_tiles {%d %s %s %s}" % (tile["index"], tile["x"], tile["y"], tile["orient"]))
    lines.append("set floorplan_regions {}")
    for name, box in data["regions"].items():
        lines.append("dict set floorplan_regions %s {%s}" % (name, " ".join(str(v) for v in box)))
    lines.append("set floorplan_trunk {%s}" % " ".join(str(v) for v in data["trunk"]))
    lines.append("set floorplan_port_margins {}")
    for side, box in data["port_margins"].items():
        lines.append("dict set floorplan_port_margins %s {%s}" % (side, " ".join(str(v) for v in box)))
    lines.append("set floorplan_row_areas {}")
    for box in data["row_areas"]:
        lines.append("lappend floorplan_row_areas {%s}" % " ".join(str(v) for v in box))
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the tile's LEF")
    parser.add_argument("--tiles", type=int, default=16, help="N_TILES")
    parser.add_argument("--spine", type=float, default=64.8, help="spine width in um")
    parser.add_argument("--channel", type=float, default=12.0, help="largest channel between tiles in um")
    parser.add_argument("--margin", type=float, default=10.0, help="least margin at the die edge in um")
    parser.add_argument("--tcl", help="Tcl plan to write")
    parser.add_argument("--json", help="JSON plan to write")
    parser.add_argument("--summary", action="store_true", help="print the outline for 12 to 16 tiles")
    args = parser.parse_args()

    width, height = tile_size(args.lef)
    if args.summary:
        print("tiles  columns  outline_um          aspect")
        for n_tiles in range(12, 17):
            data = plan(n_tiles, width, height, args.spine, args.channel, args.margin)
            die = data["die"]
            print(f"{n_tiles:5d}  {data['columns'][0]}+{data['columns'][1]}      "
                  f"{die[2]:7.3f} x {die[3]:7.3f}  {data['aspect_ratio']:.3f}")
        return

    data = plan(args.tiles, width, height, args.spine, args.channel, args.margin)
    if args.tcl:
        write_tcl(data, args.tcl)
    if args.json:
        with open(args.json, "w") as f:
            json.dump(data, f, indent=1)
    die = data["die"]
    print(f"floorplan: {args.tiles} tiles of {width} x {height} um, outline {die[2]} x {die[3]} um, "
          f"aspect {data['aspect_ratio']:.3f}, spine {data['spine_width']} um")
    for channel in data["channels"]:
        print(f"channel {channel['kind']} {channel.get('side', '')} {channel['between']}: {channel['width']} um")


if __name__ == "__main__":
    main()
