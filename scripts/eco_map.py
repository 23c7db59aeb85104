"""Maps the changed register cones of a functional change onto the spare cells of a routed top.

Reads the comparison of scripts/eco_compare.py (--compare, JSON), the start's and the
changed RTL's synthesized netlists, the routed start netlist and DEF (release 1.1's routed
top), and the Liberty files of the SS corner. Writes the patch (--out): the spare cells
used, with their cluster and place, every connection broken and made, and the new nets.
flow/eco/1_patch.tcl applies it to the routed layout (read from its DEF).

For each register whose data function changed, the new function T is sought as one spare
gate over the old data net O (which keeps its driver and cone) and at most two existing
signals, in order of cost: AND2 (O & s), OR2 (O | s), AO21 ((O & s1) | s2), each with
literals s taken from the inputs of the changed cone (registers and ports) in either
polarity. A form is taken only if it gives T on every random pattern of the comparison.
Each literal is then found in the routed netlist as a net whose signature equals it. The
branch to the spare is to stay on the layers up to --top-layer, so that the masks above
are held: a net is a tap only if its wiring (or a pin) on those layers lies nearer the
spare than any of its wiring above them, and the nearest such net is taken. A literal that
no net carries in the right polarity, but whose complement one does, gets a spare inverter. The cluster is the one with the needed free
cells that makes the sum of distances from the spare to the register and to each tap the
least. Distances are Manhattan, between cell origins, in um.

Exits 1 if a changed point is not a register's data pin, if no form fits, or if a literal
is found on no net; a patch is then not written.
"""

import argparse
import hashlib
import itertools
import json
import re
import sys

import numpy as np

import netlist_sim

SPARE_KINDS = {"AND2": "AND2x2_ASAP7_75t_L", "OR2": "OR2x2_ASAP7_75t_L", "AO21": "AO21x1_ASAP7_75t_L",
               "INV": "INVx2_ASAP7_75t_L"}
# Form name, spare gate kind, literal count, pins of the old data net and of the literals
FORMS = [
    ("O & s", "AND2", 1, "A", ["B"]),
    ("O | s", "OR2", 1, "A", ["B"]),
    ("(O & s1) | s2", "AO21", 2, "A1", ["A2", "B"]),
]


def form_value(form, old, literals):
    if form == "O & s":
        return old & literals[0]
    if form == "O | s":
        return old | literals[0]
    return (old & literals[0]) | literals[1]


def read_places(def_path):
    """{instance: (x_um, y_um, master)} from the COMPONENTS section of a DEF."""
    places, units, inside = {}, 1000.0, False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return places


def read_wiring(def_path, names):
    """{net: [(layer number, x1, y1, x2, y2) in um]} for the named nets, from the DEF's NETS."""
    wanted = set(names)
    result = {name: [] for name in wanted}
    units, inside, current = 1000.0, False, None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                if current not in wanted:
                    continue
                piece = re.search(r"(?:ROUTED|NEW)\s+M(\d+)\s+\( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                                  r"(?:\s+\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?(?:\s+(\w+))?", line)
                if not piece:
                    continue
                layer = int(piece.group(1))
                x1, y1 = int(piece.group(2)), int(piece.group(3))
                if piece.group(4):
                    x2 = x1 if piece.group(4) == "*" else int(piece.group(4))
                    y2 = y1 if piece.group(5) == "*" else int(piece.group(5))
                else:
                    x2, y2 = x1, y1
                via = piece.group(6)
                top = layer
                if via and re.match(r"VIA(\d)(\d)", via):
                    top = int(re.match(r"VIA(\d)(\d)", via).group(2))
                for each in {layer, top}:
                    result[current].append((each, x1 / units, y1 / units, x2 / units, y2 / units))
    return result


def segment_distance(piece, x, y):
    _layer, x1, y1, x2, y2 = piece
    dx = max(min(x1, x2) - x, 0, x - max(x1, x2))
    dy = max(min(y1, y2) - y, 0, y - max(y1, y2))
    return dx + dy


def literal_text(literal):
    """A literal in words: reg:INSTANCE:QN is the register's inverted output."""
    inverted = literal.startswith("!")
    kind, *rest = literal.lstrip("!").split(":")
    if kind == "reg" and rest[-1] == "QN":
        return f"{rest[0]} {'Q (its value)' if inverted else 'QN (its value inverted)'}"
    return ("not " if inverted else "") + literal.lstrip("!")


def sha(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--compare", required=True, help="JSON of scripts/eco_compare.py")
    parser.add_argument("--start-synth", required=True)
    parser.add_argument("--changed-synth", required=True)
    parser.add_argument("--routed-netlist", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--lib-dir", default=netlist_sim.ASAP7_LIB_DIR)
    parser.add_argument("--macro", default="cpr_tile")
    parser.add_argument("--name", default="eco", help="prefix of the new nets")
    parser.add_argument("--top-layer", type=int, default=4,
                        help="highest metal for the patch's wiring (default 4: M5 and above held)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    import eco_compare

    with open(args.compare) as handle:
        comparison = json.load(handle)
    words = comparison["patterns"] // 64
    cells = netlist_sim.read_liberty(netlist_sim.library_files(args.lib_dir, "SS"))
    start = eco_compare.evaluate(args.start_synth, cells, words, args.macro)
    changed = eco_compare.evaluate(args.changed_synth, cells, words, args.macro)
    # The routed netlist in functional mode: scan shift off, test mode off.
    routed_netlist = netlist_sim.Netlist(args.routed_netlist)
    routed = netlist_sim.Evaluation(routed_netlist, cells, words=words,
                                    fixed={"in:scan_en": 0, "in:test_mode": 0})
    driven = set(routed.driver) | set(routed.cut_key)
    macro_outputs = set()
    for cell_name, _inst, pins in routed_netlist.instances:
        if cell_name == args.macro:
            for pin, bits in pins.items():
                if any(bit not in driven and not bit.startswith("1'b") for bit in bits):
                    macro_outputs.add(pin)
    routed.cut_macro_outputs(args.macro, sorted(macro_outputs))
    routed.run()
    # Cut points of the synthesized netlists take the functional-mode values too.
    places = read_places(args.routed_def)
    instance_pins = {inst: (cell, pins) for cell, inst, pins in routed_netlist.instances}

    spare_cells = {}
    for inst, (x, y, master) in places.items():
        match = re.match(r"spare_(\d+)_(\w+?)_(\d+)$", inst)
        if match:
            spare_cells.setdefault(int(match.group(1)), []).append((inst, master, x, y))

    # Nets by signature, for the taps
    by_signature = {}
    for bit, value in routed.value.items():
        if bit.startswith("1'b"):
            continue
        by_signature.setdefault(value.tobytes(), []).append(bit)

    wiring_cache = {}

    def net_distance(bit, x, y):
        """Distance from (x, y) to the net's pins and wiring up to the top layer, or None if
        its wiring above that layer lies nearer."""
        members = [routed.driver[bit][0]] if bit in routed.driver else []
        members += [inst for inst, _pin, _k in routed.loads.get(bit, [])]
        low = None
        for inst in members:
            if inst in places:
                px, py, _ = places[inst]
                d = abs(px - x) + abs(py - y)
                low = d if low is None or d < low else low
        if bit not in wiring_cache:
            wiring_cache.update(read_wiring(args.routed_def, [bit]))
        high = None
        for piece in wiring_cache[bit]:
            d = segment_distance(piece, x, y)
            if piece[0] <= args.top_layer:
                low = d if low is None or d < low else low
            else:
                high = d if high is None or d < high else high
        if low is None or (high is not None and high <= low):
            return None
        return low

    lines_out = []
    used = set()
    new_net_count = 0
    header = [
        "# Metal-only patch of the routed top: spare cells reconnected.",
        "# Generated by scripts/eco_map.py from:",
        f"#   comparison       {args.compare}",
        f"#   start netlist    {args.start_synth} (sha256 {sha(args.start_synth)})",
        f"#   changed netlist  {args.changed_synth} (sha256 {sha(args.changed_synth)})",
        f"#   routed netlist   {args.routed_netlist} (sha256 {sha(args.routed_netlist)})",
        f"#   routed DEF       {args.routed_def} (sha256 {sha(args.routed_def)})",
        "# Do not edit: make eco-patch writes it again and fails if the committed copy differs.",
        "# Lines: use SPARE MASTER cluster N at X Y (um); net NEW; disconnect INSTANCE PIN NET;",
        "# connect INSTANCE PIN NET. Connections are applied in the order given.",
    ]
    for record in comparison["differing"]:
        point = record["point"]
        match = re.match(r"register (\S+)/D$", point)
        if not match:
            print(f"eco_map: {point} is not a register's data pin; no form is tried", file=sys.stderr)
            return 1
        register = match.group(1)
        target = changed.value[record["changed_net"]]
        old = start.value[record["start_net"]]
        literals = {}
        for key in record["changed_inputs"]:
            bit = next((b for b, k in changed.cut_key.items() if k == key), None)
            if bit is None:
                continue
            value = changed.value[bit]
            literals[key] = value
            literals["!" + key] = ~value
        chosen = None
        for form, kind, count, old_pin, literal_pins in FORMS:
            for combination in itertools.product(sorted(literals), repeat=count):
                if count == 2 and combination[0].lstrip("!") == combination[1].lstrip("!"):
                    continue
                value = form_value(form, old, [literals[c] for c in combination])
                if np.array_equal(value, target):
                    chosen = (form, kind, old_pin, literal_pins, combination)
                    break
            if chosen:
                break
        if not chosen:
            print(f"eco_map: no one-gate form over the old data net gives the new function of {register}",
                  file=sys.stderr)
            return 1
        form, kind, old_pin, literal_pins, combination = chosen
        # the old data net in the routed netlist, and its check against the start's function
        _cell, register_pins = instance_pins[register]
        old_net = register_pins["D"][0]
        if routed.value[old_net].tobytes() != old.tobytes():
            print(f"eco_map: the routed net {old_net} on {register}/D does not carry the start's function",
                  file=sys.stderr)
            return 1
        rx, ry, _ = places[register]
        candidates = set()
        for literal in combination:
            candidates.update(by_signature.get(literals[literal].tobytes(), []))
            candidates.update(by_signature.get((~literals[literal]).tobytes(), []))
        wiring_cache.update(read_wiring(args.routed_def, candidates - set(wiring_cache)))
        best = None
        for cluster, members in sorted(spare_cells.items()):
            free = {}
            for inst, master, x, y in members:
                if inst not in used:
                    free.setdefault(master, []).append((inst, x, y))
            if SPARE_KINDS[kind] not in free:
                continue
            gate, gx, gy = free[SPARE_KINDS[kind]][0]
            cost = abs(gx - rx) + abs(gy - ry)
            taps = []
            inverters = list(free.get(SPARE_KINDS["INV"], []))
            feasible = True
            for literal, pin in zip(combination, literal_pins):
                signature = literals[literal].tobytes()
                nets = by_signature.get(signature, [])
                direct = min(((net_distance(n, gx, gy), n) for n in nets if net_distance(n, gx, gy) is not None),
                             default=None)
                complement = (~literals[literal]).tobytes()
                inverse_nets = by_signature.get(complement, [])
                inverted = min(((net_distance(n, gx, gy), n) for n in inverse_nets
                                if net_distance(n, gx, gy) is not None), default=None)
                if direct is not None and (inverted is None or not inverters or direct[0] <= inverted[0] + 5.0):
                    taps.append((literal, pin, direct[1], None, direct[0]))
                    cost += direct[0]
                elif inverted is not None and inverters:
                    inverter = inverters.pop(0)
                    taps.append((literal, pin, inverted[1], inverter, inverted[0]))
                    cost += inverted[0] + abs(inverter[1] - gx) + abs(inverter[2] - gy)
                else:
                    feasible = False
                    break
            if feasible and (best is None or cost < best[0]):
                best = (cost, cluster, (gate, gx, gy), taps)
        if best is None:
            print(f"eco_map: no spare cluster has the cells and taps for {register}", file=sys.stderr)
            return 1
        cost, cluster, (gate, gx, gy), taps = best
        used.add(gate)
        tie_net = f"spare_{cluster}_tie_lo"
        lines_out.append("")
        lines_out.append(f"# {register}: new D = {form.replace('O', 'old D')}, with "
                         + ", ".join(f"{p} = {literal_text(l)}" for p, l in
                                     zip(["s1", "s2"] if len(combination) == 2 else ["s"], combination)))
        lines_out.append(f"# old D: the function of net {old_net} in the start; the comparison's "
                         f"{comparison['patterns']} patterns give the new function on every one")
        lines_out.append(f"# cluster {cluster}: {cost:.1f} um of Manhattan distance from the spare to "
                         f"the register and the taps")
        lines_out.append(f"use {gate} {SPARE_KINDS[kind]} cluster {cluster} at {gx:.3f} {gy:.3f}")
        # The register keeps its data net and that net's wire, which runs to the register; the
        # old cone's last gate moves to a new net that feeds the spare, and the spare drives
        # the register's net.
        driver, driver_pin = routed.driver[old_net]
        new_net_count += 1
        old_function_net = f"{args.name}_{new_net_count}"
        lines_out.append(f"net {old_function_net}")
        lines_out.append(f"disconnect {driver} {driver_pin} {old_net}")
        lines_out.append(f"connect {driver} {driver_pin} {old_function_net}")
        lines_out.append(f"disconnect {gate} {old_pin} {tie_net}")
        lines_out.append(f"connect {gate} {old_pin} {old_function_net}")
        for literal, pin, net, inverter, distance in taps:
            lines_out.append(f"disconnect {gate} {pin} {tie_net}")
            if inverter is None:
                lines_out.append(f"# {pin} = {literal_text(literal)}: net {net}, {distance:.1f} um from the spare")
                lines_out.append(f"connect {gate} {pin} {net}")
            else:
                inv, ix, iy = inverter
                used.add(inv)
                new_net_count += 1
                inv_net = f"{args.name}_{new_net_count}"
                lines_out.append(f"# {pin} = {literal_text(literal)}: complement of net {net}, {distance:.1f} um away, "
                                 f"through a spare inverter")
                lines_out.append(f"use {inv} {SPARE_KINDS['INV']} cluster {cluster} at {ix:.3f} {iy:.3f}")
                lines_out.append(f"net {inv_net}")
                lines_out.append(f"disconnect {inv} A {tie_net}")
                lines_out.append(f"connect {inv} A {net}")
                lines_out.append(f"connect {inv} Y {inv_net}")
                lines_out.append(f"connect {gate} {pin} {inv_net}")
        lines_out.append(f"connect {gate} Y {old_net}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines_out) + "\n")
    print("\n".join(header + lines_out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
