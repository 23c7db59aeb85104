"""Pin plan of cpr_top: each interface on its edge, centred where the data flow needs it.

Reads the floorplan plan (JSON from floorplan_top.py) and the list of the top's
ports ("name direction" per line, as the pin stage finds them in the netlist).
Writes a Tcl file of place_pin commands. Every port must belong to exactly one
group, and every group must fit its stretch of edge.
"""
import argparse
import json
import re
import sys

# Tracks of the pin layers (the platform's make_tracks): offset and pitch in um.
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_DEPTH = 0.4
PIN_WIDTH = 0.024
# Pins of a group are spread at up to this pitch, and at least this many tracks apart.
WIDEST_PITCH = 0.96
LEAST_TRACKS = 2

APB_ORDER = ["pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]


def base_and_index(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def groups(plan):
    """Edge, layer, centre and stretch of each interface, with its members in edge order."""
    die = plan["die"]
    spine_x0, _, spine_x1, _ = plan["spine"]
    spine_centre = (spine_x0 + spine_x1) / 2
    channel_y0, channel_y1 = plan["middle_channel"]
    channel_centre = (channel_y0 + channel_y1) / 2
    margin = plan["margin"]
    return [
        {"name": "symbols in", "edge": "west", "layer": "M4", "centre": channel_centre,
         "span": channel_y1 - channel_y0, "match": lambda n: n.startswith("s_axis_"),
         "key": lambda n: (base_and_index(n)[0] != "s_axis_tdata", base_and_index(n)[1])},
        {"name": "symbols out", "edge": "east", "layer": "M4", "centre": channel_centre,
         "span": channel_y1 - channel_y0, "match": lambda n: n.startswith("m_axis_"),
         "key": lambda n: (base_and_index(n)[0] != "m_axis_tdata", base_and_index(n)[1])},
        {"name": "apb", "edge": "north", "layer": "M5", "centre": spine_centre,
         "span": spine_x1 - spine_x0 - 2.0, "match": lambda n: base_and_index(n)[0] in APB_ORDER,
         "key": lambda n: (APB_ORDER.index(base_and_index(n)[0]), base_and_index(n)[1])},
        {"name": "clock and reset", "edge": "south", "layer": "M5", "centre": margin / 2 + 0.5,
         "span": margin - 2.0, "match": lambda n: n in ("clk", "rst_n"),
         "key": lambda n: n != "clk"},
        {"name": "test", "edge": "south", "layer": "M5", "centre": spine_centre,
         "span": spine_x1 - spine_x0 - 2.0,
         "match": lambda n: n in ("scan_en", "test_mode") or base_and_index(n)[0] in ("scan_in", "scan_out"),
         "key": lambda n: (base_and_index(n)[0] not in ("scan_en", "test_mode"),
                           base_and_index(n)[1], base_and_index(n)[0])},
    ]


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def place(plan, ports):
    die = plan["die"]
    placed = {}
    commands = []
    for group in groups(plan):
        members = sorted((p for p in ports if group["match"](p)), key=group["key"])
        if not members:
            sys.exit(f"pin group {group['name']}: no port")
        _, track = TRACKS[group["layer"]]
        pitch = min(WIDEST_PITCH, group["span"] / max(1, len(members)))
        pitch = max(LEAST_TRACKS, int(pitch / track)) * track
        length = pitch * (len(members) - 1)
        if length > group["span"]:
            sys.exit(f"pin group {group['name']}: {len(members)} pins need {length:.2f} um, "
                     f"the edge has {group['span']:.2f} um")
        start = snap(group["centre"] - length / 2, group["layer"])
        for position, name in enumerate(members):
            if name in placed:
                sys.exit(f"port {name} is in groups {placed[name]} and {group['name']}")
            placed[name] = group["name"]
            along = round(start + position * pitch, 3)
            edge = group["edge"]
            if edge == "west":
                location, size = (PIN_DEPTH / 2, along), (PIN_DEPTH, PIN_WIDTH)
            elif edge == "east":
                location, size = (die[2] - PIN_DEPTH / 2, along), (PIN_DEPTH, PIN_WIDTH)
            elif edge == "north":
                location, size = (along, die[3] - PIN_DEPTH / 2), (PIN_WIDTH, PIN_DEPTH)
            else:
                location, size = (along, PIN_DEPTH / 2), (PIN_WIDTH, PIN_DEPTH)
            commands.append(f"place_pin -pin_name {{{name}}} -layer {group['layer']} "
                            f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                            f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")
        print(f"pins {group['name']}: {len(members)} on the {group['edge']} edge, "
              f"{start:.3f} to {start + length:.3f} um, pitch {pitch:.3f} um")
    missing = [p for p in ports if p not in placed]
    if missing:
        sys.exit(f"ports in no pin group: {' '.join(missing)}")
    return commands


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True, help="floorplan plan (JSON)")
    parser.add_argument("--ports", required=True, help="port list from the netlist")
    parser.add_argument("--tcl", required=True, help="place_pin commands to write")
    args = parser.parse_args()
    plan = json.load(open(args.plan))
    ports = [line.split()[0] for line in open(args.ports) if line.strip()]
    commands = place(plan, ports)
    with open(args.tcl, "w") as f:
        f.write("# Generated by scripts/pins_top.py; do not edit.\n")
        f.write("\n".join(commands) + "\n")


if __name__ == "__main__":
    main()
