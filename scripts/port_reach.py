"""Distance from every signal port of the top to the cell at its pin.

Reads a routed DEF of the top and the LEF files that give cell sizes and pin
directions (the kit's standard-cell LEFs and the tile's abstract). The DEF is
read in one pass, and only UNITS, DIEAREA, COMPONENTS, PINS and NETS are
parsed. For each signal port it finds the cell at the pin: for an input, the
cell or cells whose input the port's net drives; for an output, the driver of
the port's net. It writes a table to standard output, worst first, with the
pin centre (centre of its pin shapes), the die edge, the cell, the Manhattan
distance in um from the pin centre to the centre of the cell's outline (LEF
SIZE, placed and oriented as the DEF gives), and the fanout of the net at the
pin (cell input pins on it, tile macro pins included).

Limits, all in um from pin centre to cell centre:

    --input-limit   20   data inputs, which must also have a fanout of exactly 1
    --output-limit  20   outputs, to the driver of the port's net
    --clock-limit   20   clock roots (--clock-roots, clk and pclk), distance only

Exits 1 when a port misses its limit, an input other than a clock root has a
fanout other than 1, or a port has no net or no cell. Exits 2, with the reason
as the report's last line, when the DEF or a LEF can't be read or lacks a cell,
pin or section that the check needs.

    python3 scripts/port_reach.py --def build/top/final.def \\
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \\
              $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \\
              build/tile/views/cpr_tile.lef
"""

import argparse
import math
import re
import sys


class ReachError(Exception):
    pass


ESCAPE = re.compile(r"\\(.)")
SWAPPED = {"E", "W", "FE", "FW"}
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SECTIONS = ("COMPONENTS", "PINS", "NETS")


def plain(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


# LEF
def read_lef(paths):
    """Returns {macro: (width, height, {pin: direction})} in um."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ReachError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        for number, raw in enumerate(lines, 1):
            words = raw.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro = plain(words[1])
                macros[macro] = [None, None, {}]
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                try:
                    macros[macro][0] = float(words[1])
                    macros[macro][1] = float(words[3])
                except (IndexError, ValueError):
                    raise ReachError(f"{path}:{number}: SIZE of {macro} can't be read")
            elif key == "PIN" and len(words) > 1:
                pin = plain(words[1])
                macros[macro][2][pin] = None
            elif key == "DIRECTION" and pin is not None and len(words) > 1:
                macros[macro][2][pin] = words[1]
            elif key == "END" and len(words) > 1:
                if pin is not None and plain(words[1]) == pin:
                    pin = None
                elif plain(words[1]) == macro:
                    macro = pin = None
    if not macros:
        raise ReachError(f"no MACRO in {' '.join(paths)}")
    return {name: tuple(value) for name, value in macros.items()}


# DEF
def number(word, where):
    try:
        return int(word)
    except ValueError:
        try:
            return float(word)
        except ValueError:
            raise ReachError(f"{where}: '{word}' is not a number")


def points(words, start, count, where):
    """Reads count points '( x y )' from words[start:]; returns them and the next index."""
    found = []
    index = start
    for _ in range(count):
        if index + 3 >= len(words) or words[index] != "(" or words[index + 3] != ")":
            raise ReachError(f"{where}: expected a point at '{' '.join(words[index:index + 4])}'")
        found.append((number(words[index + 1], where), number(words[index + 2], where)))
        index += 4
    return found, index


def statements(lines, name, first):
    """Yields (line number, tokens) per ';'-ended statement up to END name."""
    tokens = []
    start = None
    for line_number, raw in lines:
        words = raw.split()
        if words[:2] == ["END", name]:
            if tokens:
                raise ReachError(f"line {start}: {name} statement has no ';'")
            return
        for word in words:
            if start is None:
                start = line_number
            if word == ";":
                yield start, tokens
                tokens = []
                start = None
            else:
                tokens.append(word)
    raise ReachError(f"line {first}: {name} has no END {name}")


def parse_component(where, words):
    if len(words) < 3 or words[0] != "-":
        raise ReachError(f"{where}: component statement can't be read")
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            (at,), after = points(words, index + 1, 1, where)
            if after >= len(words) or words[after] not in ORIENT:
                raise ReachError(f"{where}: component {words[1]} has no orientation")
            place = (at[0], at[1], words[after])
            break
    return words[1], words[2], place


def parse_pin(where, words, scale):
    if len(words) < 2 or words[0] != "-":
        raise ReachError(f"{where}: pin statement can't be read")
    pin = {"name": plain(words[1]), "net": None, "direction": None, "use": "SIGNAL",
           "special": False, "shapes": [], "placed": False}
    ports = [[[], None]]
    index = 2
    while index < len(words):
        word = words[index]
        follow = words[index + 1] if index + 1 < len(words) else None
        if word == "+" and follow == "NET" and index + 2 < len(words):
            pin["net"] = words[index + 2]
            index += 3
        elif word == "+" and follow == "DIRECTION" and index + 2 < len(words):
            pin["direction"] = words[index + 2]
            index += 3
        elif word == "+" and follow == "USE" and index + 2 < len(words):
            pin["use"] = words[index + 2]
            index += 3
        elif word == "+" and follow == "SPECIAL":
            pin["special"] = True
            index += 2
        elif word == "+" and follow == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
            index += 2
        elif word == "+" and follow == "LAYER":
            index += 3
            while index < len(words) and words[index] != "(":
                index += 2
            corners, index = points(words, index, 2, where)
            ports[-1][0].append(corners)
        elif word == "+" and follow == "POLYGON":
            index += 3
            while index < len(words) and words[index] != "(":
                index += 2
            corners = []
            while index < len(words) and words[index] == "(":
                if words[index + 1] == "*" or words[index + 2] == "*":
                    raise ReachError(f"{where}: pin {pin['name']} has a polygon point with '*'")
                found, index = points(words, index, 1, where)
                corners += found
            if not corners:
                raise ReachError(f"{where}: pin {pin['name']} has an empty polygon")
            ports[-1][0].append(corners)
        elif word == "+" and follow in ("PLACED", "FIXED", "COVER"):
            (at,), index = points(words, index + 2, 1, where)
            if index >= len(words) or words[index] not in ORIENT:
                raise ReachError(f"{where}: pin {pin['name']} has no orientation")
            ports[-1][1] = (at, words[index])
            index += 1
        else:
            index += 1
    for shapes, place in ports:
        if not shapes:
            continue
        if place is None:
            raise ReachError(f"{where}: pin {pin['name']} has a shape but no placement")
        (px, py), orient = place
        for corners in shapes:
            for x, y in corners:
                dx, dy = ORIENT[orient](x, y)
                pin["shapes"].append(((px + dx) / scale, (py + dy) / scale))
        pin["placed"] = True
    return pin


def read_def(path):
    """Returns the design: scale, die, components, pins and every net's connections."""
    try:
        handle = open(path)
    except OSError as error:
        raise ReachError(f"cannot read DEF {path}: {error.strerror}")
    design = {"scale": None, "die": None, "components": {}, "pins": [], "nets": {}, "counts": {}}
    seen = set()
    with handle:
        lines = ((index, raw) for index, raw in enumerate(handle, 1))
        for line_number, raw in lines:
            words = raw.split()
            if not words:
                continue
            key = words[0]
            where = f"{path}:{line_number}"
            if key == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ReachError(f"{where}: UNITS can't be read")
                design["scale"] = number(words[3], where)
            elif key == "DIEAREA":
                corners = []
                index = 1
                while index < len(words) and words[index] == "(":
                    found, index = points(words, index, 1, where)
                    corners += found
                if len(corners) < 2:
                    raise ReachError(f"{where}: DIEAREA can't be read")
                design["die"] = corners
            elif key in SECTIONS or key in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS",
                                            "BLOCKAGES", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS",
                                            "FILLS", "STYLES", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT"):
                if key not in SECTIONS:
                    skip_section(lines, key, line_number)
                    continue
                if key in seen:
                    raise ReachError(f"{where}: a second {key} section")
                seen.add(key)
                if len(words) < 3 or words[2] != ";":
                    raise ReachError(f"{where}: {key} has no count")
                design["counts"][key] = number(words[1], where)
                if design["scale"] is None:
                    raise ReachError(f"{where}: {key} comes before UNITS")
                if key == "COMPONENTS":
                    read_components(lines, design, path, line_number)
                elif key == "PINS":
                    read_pins(lines, design, path, line_number)
                else:
                    read_nets(lines, design, path, line_number)
    if design["scale"] is None or design["die"] is None:
        raise ReachError(f"{path}: no UNITS or no DIEAREA")
    for key in SECTIONS:
        if key not in seen:
            raise ReachError(f"{path}: no {key} section")
    return design


def skip_section(lines, key, first):
    end = "END " + key
    for _, raw in lines:
        if raw.lstrip().startswith(end) and raw.split()[:2] == ["END", key]:
            return
    raise ReachError(f"line {first}: {key} has no END {key}")


def read_components(lines, design, path, first):
    components = design["components"]
    for start, words in statements(lines, "COMPONENTS", first):
        name, master, place = parse_component(f"{path}:{start}", words)
        components[name] = (master, place)
    if len(components) != design["counts"]["COMPONENTS"]:
        raise ReachError(f"{path}:{first}: COMPONENTS gives {design['counts']['COMPONENTS']}, "
                         f"{len(components)} were read")


def read_pins(lines, design, path, first):
    for start, words in statements(lines, "PINS", first):
        design["pins"].append(parse_pin(f"{path}:{start}", words, design["scale"]))
    if len(design["pins"]) != design["counts"]["PINS"]:
        raise ReachError(f"{path}:{first}: PINS gives {design['counts']['PINS']}, "
                         f"{len(design['pins'])} were read")


def read_nets(lines, design, path, first):
    """Keeps every net's connections; routing is skipped line by line."""
    nets = design["nets"]
    name = None
    connections = []
    skipping = False
    count = 0
    for line_number, raw in lines:
        if skipping:
            if raw.rstrip().endswith(";"):
                skipping = False
            continue
        words = raw.split()
        if not words:
            continue
        if words[0] == "END":
            if words[1:2] != ["NETS"] or name is not None:
                raise ReachError(f"{path}:{line_number}: NETS ends inside a net")
            if count != design["counts"]["NETS"]:
                raise ReachError(f"{path}:{first}: NETS gives {design['counts']['NETS']}, {count} were read")
            return
        index = 0
        if name is None:
            if words[0] != "-" or len(words) < 2:
                raise ReachError(f"{path}:{line_number}: net statement can't be read")
            name = words[1]
            if name in nets:
                raise ReachError(f"{path}:{line_number}: net {plain(name)} is given twice")
            connections = []
            index = 2
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise ReachError(f"{path}:{line_number}: connection of net {plain(name)} can't be read")
                if words[index + 1] == "*":
                    raise ReachError(f"{path}:{line_number}: net {plain(name)} has a '*' connection")
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            elif word == ";" or word == "+":
                nets[name] = connections
                count += 1
                name = None
                skipping = word == "+" and not raw.rstrip().endswith(";")
                break
            else:
                raise ReachError(f"{path}:{line_number}: net {plain(name)}: '{word}' can't be read")
    raise ReachError(f"{path}:{first}: NETS has no END NETS")


# REACH OF ONE PORT
def cell_centre(name, components, macros, scale):
    """Centre of a placed cell's outline in um."""
    master, place = components[name]
    if master not in macros or macros[master][0] is None:
        raise ReachError(f"no LEF SIZE for {master} (component {plain(name)})")
    if place is None:
        raise ReachError(f"component {plain(name)} is not placed")
    width, height, _ = macros[master]
    x, y, orient = place
    if orient in SWAPPED:
        width, height = height, width
    return x / scale + width / 2, y / scale + height / 2


def reach(pin, design, macros, limits, clock_roots):
    """Returns the report row of one signal port."""
    scale = design["scale"]
    xs = [x for x, _ in pin["shapes"]]
    ys = [y for _, y in pin["shapes"]]
    row = {"port": pin["name"], "direction": pin["direction"] or "-", "x": None, "y": None,
           "edge": "-", "cells": [], "master": "-", "distance": None, "fanout": None, "faults": []}
    if not pin["placed"]:
        row["faults"].append("no placed pin shape")
        return row
    row["x"] = (min(xs) + max(xs)) / 2
    row["y"] = (min(ys) + max(ys)) / 2
    die = design["die"]
    left, right = min(x for x, _ in die) / scale, max(x for x, _ in die) / scale
    bottom, top = min(y for _, y in die) / scale, max(y for _, y in die) / scale
    sides = {"west": row["x"] - left, "east": right - row["x"], "south": row["y"] - bottom, "north": top - row["y"]}
    row["edge"] = min(sides, key=sides.get)

    clock = pin["name"] in clock_roots
    if pin["direction"] == "INPUT":
        row["kind"] = "clock" if clock else "input"
    elif pin["direction"] == "OUTPUT":
        row["kind"] = "output"
    else:
        row["kind"] = "other"
        row["faults"].append(f"direction {pin['direction']} has no rule")
        return row
    row["limit"] = limits[row["kind"]]

    net = pin["net"]
    nets = design["nets"]
    if net is not None and net not in nets:
        net = design.setdefault("plain_nets", {plain(n): n for n in nets}).get(plain(net))
    if net is None:
        row["faults"].append("no net")
        return row
    loads = []
    drivers = []
    named = False
    for instance, terminal in nets[net]:
        if instance == "PIN":
            named = named or plain(terminal) == pin["name"]
            continue
        if instance not in design["components"]:
            components = design.setdefault("plain_components", {plain(c): c for c in design["components"]})
            if plain(instance) not in components:
                raise ReachError(f"net {plain(net)} names component {plain(instance)}, which COMPONENTS lacks")
            instance = components[plain(instance)]
        master = design["components"][instance][0]
        if master not in macros:
            raise ReachError(f"no LEF macro {master} (component {plain(instance)})")
        directions = macros[master][2]
        direction = directions.get(terminal, directions.get(plain(terminal), "missing"))
        if direction == "missing" or direction is None:
            raise ReachError(f"LEF macro {master} has no direction for pin {plain(terminal)}")
        if direction in ("INPUT", "INOUT"):
            loads.append(instance)
        if direction in ("OUTPUT", "INOUT"):
            drivers.append(instance)
    if not named:
        row["faults"].append(f"net {plain(net)} does not connect the pin")
    row["fanout"] = len(loads)
    cells = loads if row["kind"] != "output" else drivers
    if row["kind"] != "output" and drivers:
        row["faults"].append(f"net driven by {plain(drivers[0])}")
    if row["kind"] == "output" and len(drivers) > 1:
        row["faults"].append(f"{len(drivers)} drivers")
    if not cells:
        row["faults"].append("no cell")
        return row

    row["cells"] = [plain(cell) for cell in cells]
    row["master"] = design["components"][cells[0]][0]
    distances = []
    for cell in cells:
        cx, cy = cell_centre(cell, design["components"], macros, scale)
        distances.append(abs(cx - row["x"]) + abs(cy - row["y"]))
    worst = max(range(len(cells)), key=distances.__getitem__)
    row["distance"] = distances[worst]
    row["cells"].insert(0, row["cells"].pop(worst))
    row["master"] = design["components"][cells[worst]][0]
    if row["kind"] == "input" and row["fanout"] != 1:
        row["faults"].append(f"fanout {row['fanout']}")
    if row["distance"] > row["limit"]:
        row["faults"].append("far")
    return row


# REPORT
def table(rows):
    header = ["port", "dir", "edge", "pin_x_um", "pin_y_um", "cell", "master", "dist_um", "fanout",
              "limit_um", "verdict"]
    lines = [header]
    for row in rows:
        cell = row["cells"][0] if row["cells"] else "-"
        if len(row["cells"]) > 1:
            cell += f" (+{len(row['cells']) - 1})"
        lines.append([
            row["port"],
            {"INPUT": "in", "OUTPUT": "out"}.get(row["direction"], row["direction"].lower()),
            row["edge"],
            "-" if row["x"] is None else f"{row['x']:.3f}",
            "-" if row["y"] is None else f"{row['y']:.3f}",
            cell,
            row["master"],
            "-" if row["distance"] is None else f"{row['distance']:.3f}",
            "-" if row["fanout"] is None else str(row["fanout"]),
            "-" if "limit" not in row else f"{row['limit']:.1f}",
            "pass" if not row["faults"] else "FAIL " + ", ".join(row["faults"]),
        ])
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    numeric = {3, 4, 7, 8, 9}
    text = []
    for line in lines:
        cells = [value.rjust(widths[column]) if column in numeric else value.ljust(widths[column])
                 for column, value in enumerate(line)]
        text.append("  ".join(cells).rstrip())
    return text


def worst_first(row):
    distance = math.inf if row["distance"] is None else row["distance"]
    return (not row["faults"], -distance, row["port"])


def worst_line(rows, kind, label):
    measured = [row for row in rows if row.get("kind") == kind and row["distance"] is not None]
    if not measured:
        return f"{label}: none measured"
    row = max(measured, key=lambda row: row["distance"])
    return f"{label}: {row['port']} {row['distance']:.3f} um to {row['cells'][0]} (limit {row['limit']:.1f} um)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEFs and the tile's abstract")
    parser.add_argument("--input-limit", type=float, default=20.0, help="um, data inputs (default 20)")
    parser.add_argument("--output-limit", type=float, default=20.0, help="um, outputs (default 20)")
    parser.add_argument("--clock-limit", type=float, default=20.0, help="um, clock roots (default 20)")
    parser.add_argument("--clock-roots", nargs="+", default=["clk", "pclk"],
                        help="input ports whose first stage is a clock tree's (default clk pclk)")
    args = parser.parse_args()
    limits = {"input": args.input_limit, "output": args.output_limit, "clock": args.clock_limit}

    print(f"Port reach of {args.def_path}")
    print(f"Limits: input {args.input_limit:.1f} um with fanout 1, output {args.output_limit:.1f} um, "
          f"clock roots ({' '.join(args.clock_roots)}) {args.clock_limit:.1f} um, "
          "pin centre to cell centre, Manhattan")
    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_path)
        signals = [pin for pin in design["pins"]
                   if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
        if not signals:
            raise ReachError(f"{args.def_path}: PINS has no signal port")
        rows = [reach(pin, design, macros, limits, set(args.clock_roots)) for pin in signals]
    except ReachError as error:
        print(f"Verdict: FAIL, the check can't run: {error}")
        print(f"port_reach: {error}", file=sys.stderr)
        return 2

    rows.sort(key=worst_first)
    supplies = len(design["pins"]) - len(signals)
    kinds = {kind: sum(row.get("kind") == kind for row in rows) for kind in ("input", "clock", "output")}
    print(f"Ports: {len(rows)} signal ({kinds['input']} data inputs, {kinds['clock']} clock roots, "
          f"{kinds['output']} outputs); supply ports not checked: {supplies}")
    print()
    print("\n".join(table(rows)))
    print()
    failed = [row for row in rows if row["faults"]]
    print(worst_line(rows, "input", "Worst input"))
    print(worst_line(rows, "output", "Worst output"))
    print(worst_line(rows, "clock", "Worst clock root"))
    if failed:
        print(f"Verdict: FAIL, {len(failed)} of {len(rows)} ports")
        return 1
    print(f"Verdict: PASS, {len(rows)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
