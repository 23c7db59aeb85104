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

Registers for which no such form fits are mapped together by a substitution: one register
output r that feeds all their old cones is replaced, at its loads, by one spare gate over r
and one signal s that the changed cones added (AND2: r & s, OR2: r | s, s in either
polarity). The substitution is taken only if the old cones, evaluated with r so replaced,
give the new function of every such register on every random pattern. In the routed
netlist the spare then drives every load of r's net but the scan inputs, and a scan input
that a buffer of that net fed is moved to r's net itself, so that every chain still shifts
the register's own state.

The whole patch is then applied to the routed netlist in memory and evaluated in functional
mode (scan_en and test_mode low): the data input of every register must give the changed
netlist's function on every pattern, the changed registers and all others alike.

Exits 1 if a changed point is not a register's data pin, if no form or substitution fits,
if a literal is found on no net, or if the patched routed netlist differs from the changed
netlist at any register; a patch is then not written.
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
               "INV": "INVx2_ASAP7_75t_L", "BUF": "BUFx4_ASAP7_75t_L"}
# A substitution's tap farther than this from its spare is driven from its register by a
# spare inverter or buffer beside that register, so that no weak driver takes a long wire
REPEAT_UM = 30.0
# Form name, spare gate kind, literal count, pins of the old data net and of the literals
FORMS = [
    ("O & s", "AND2", 1, "A", ["B"]),
    ("O | s", "OR2", 1, "A", ["B"]),
    ("(O & s1) | s2", "AO21", 2, "A1", ["A2", "B"]),
]
# Substitutions of a register output r: form, spare gate kind, pin of r, pin of s
SUBSTITUTION_FORMS = [
    ("r & s", "AND2", "A", "B"),
    ("r | s", "OR2", "A", "B"),
]
BUFFER_CELLS = re.compile(r"(BUF|HB\d)")


def form_value(form, old, literals):
    if form == "O & s":
        return old & literals[0]
    if form == "O | s":
        return old | literals[0]
    return (old & literals[0]) | literals[1]


def cone_order(evaluation, bits):
    """Combinational gates in the fan-in of the given nets, in evaluation order."""
    instances = {inst: (cell, pins) for cell, inst, pins in evaluation.netlist.instances}
    order, state = [], {}
    for root in bits:
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in evaluation.cut_key or net not in evaluation.driver:
                continue
            inst, _pin = evaluation.driver[net]
            if expanded:
                if state.get(inst) != "done":
                    state[inst] = "done"
                    order.append(inst)
                continue
            if inst in state:
                continue
            state[inst] = "open"
            stack.append((net, True))
            cell_name, pins = instances[inst]
            for pin in evaluation.cells[cell_name].inputs:
                for bit in pins.get(pin, []):
                    stack.append((bit, False))
    return [(inst, instances[inst]) for inst in order]


def evaluate_cone(evaluation, order, override):
    """Values of the cone's nets with some nets given other values (override: {net: value})."""
    value = dict(override)
    env_base = dict(evaluation.constants)
    for inst, (cell_name, pins) in order:
        cell = evaluation.cells[cell_name]
        env = dict(env_base)
        for pin in cell.inputs:
            bit = pins[pin][0]
            env[pin] = value[bit] if bit in value else evaluation.value[bit]
        for pin, function in cell.outputs.items():
            if function is None or not pins.get(pin):
                continue
            value[pins[pin][0]] = eval(netlist_sim.compile_function(function), {}, env)
    return value


def find_substitution(records, start, changed):
    """(r key, form, s literal) replacing r by one gate over r and s, that gives the new
    function of every record's register; None if there is none."""
    common, added = None, set()
    for record in records:
        inputs = {key for key in record["start_inputs"] if key.startswith("reg:")}
        common = inputs if common is None else common & inputs
        added |= set(record["changed_inputs"]) - set(record["start_inputs"])
    literals = {}
    for key in sorted(added):
        bit = next((b for b, k in changed.cut_key.items() if k == key), None)
        if bit is not None:
            literals[key] = changed.value[bit]
            literals["!" + key] = ~changed.value[bit]
    order = cone_order(start, [record["start_net"] for record in records])
    targets = [(record["start_net"], changed.value[record["changed_net"]]) for record in records]
    start_bits = {key: bit for bit, key in start.cut_key.items()}
    fits = []
    for key in sorted(common or ()):
        r_bit = start_bits[key]
        for literal in sorted(literals):
            for form, kind, _r_pin, _s_pin in SUBSTITUTION_FORMS:
                replaced = (start.value[r_bit] & literals[literal] if kind == "AND2"
                            else start.value[r_bit] | literals[literal])
                value = evaluate_cone(start, order, {r_bit: replaced})
                if all(np.array_equal(value.get(net, start.value[net]), target) for net, target in targets):
                    fits.append((key, form, kind, literal))
    return fits, literals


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
    # connections of the patch, for the check of the patched routed netlist
    edits = []

    def new_net():
        nonlocal new_net_count
        new_net_count += 1
        return f"{args.name}_{new_net_count}"

    def place_gate(kind, anchor, literal_values, literal_pins):
        """The cheapest cluster with a free gate of the kind: (cost, cluster, gate, taps)."""
        ax, ay = anchor
        candidates = set()
        for value in literal_values:
            candidates.update(by_signature.get(value.tobytes(), []))
            candidates.update(by_signature.get((~value).tobytes(), []))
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
            cost = abs(gx - ax) + abs(gy - ay)
            taps = []
            inverters = list(free.get(SPARE_KINDS["INV"], []))
            feasible = True
            for value, pin in zip(literal_values, literal_pins):
                nets = by_signature.get(value.tobytes(), [])
                direct = min(((net_distance(n, gx, gy), n) for n in nets if net_distance(n, gx, gy) is not None),
                             default=None)
                inverse_nets = by_signature.get((~value).tobytes(), [])
                inverted = min(((net_distance(n, gx, gy), n) for n in inverse_nets
                                if net_distance(n, gx, gy) is not None), default=None)
                if direct is not None and (inverted is None or not inverters or direct[0] <= inverted[0] + 5.0):
                    taps.append((pin, direct[1], None, direct[0]))
                    cost += direct[0]
                elif inverted is not None and inverters:
                    inverter = inverters.pop(0)
                    taps.append((pin, inverted[1], inverter, inverted[0]))
                    cost += inverted[0] + abs(inverter[1] - gx) + abs(inverter[2] - gy)
                else:
                    feasible = False
                    break
            if feasible and (best is None or cost < best[0]):
                best = (cost, cluster, (gate, gx, gy), taps)
        return best

    def connect(inst, pin, net, comment=None):
        lines_out.append(f"connect {inst} {pin} {net}")
        edits.append(("connect", inst, pin, net))

    def disconnect(inst, pin, net):
        lines_out.append(f"disconnect {inst} {pin} {net}")
        edits.append(("disconnect", inst, pin, net))

    def emit_taps(gate, cluster, taps, literals_named):
        tie_net = f"spare_{cluster}_tie_lo"
        for (pin, net, inverter, distance), literal in zip(taps, literals_named):
            disconnect(gate, pin, tie_net)
            if inverter is None:
                lines_out.append(f"# {pin} = {literal_text(literal)}: net {net}, {distance:.1f} um from the spare")
                connect(gate, pin, net)
            else:
                inv, ix, iy = inverter
                used.add(inv)
                inv_net = new_net()
                lines_out.append(f"# {pin} = {literal_text(literal)}: complement of net {net}, {distance:.1f} um away, "
                                 f"through a spare inverter")
                lines_out.append(f"use {inv} {SPARE_KINDS['INV']} cluster {cluster} at {ix:.3f} {iy:.3f}")
                lines_out.append(f"net {inv_net}")
                edits.append(("net", inv_net, SPARE_KINDS["INV"], inv))
                disconnect(inv, "A", tie_net)
                connect(inv, "A", net)
                connect(inv, "Y", inv_net)
                connect(gate, pin, inv_net)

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

    # Registers whose changed cones add the same inputs are first tried together by a
    # substitution, which takes one spare for all of them.
    groups = {}
    for record in comparison["differing"]:
        added = tuple(sorted(set(record["changed_inputs"]) - set(record["start_inputs"])))
        if added:
            groups.setdefault(added, []).append(record)
    substitutions = []
    grouped = set()
    for added, records in sorted(groups.items()):
        if len(records) < 2:
            continue
        fits, sub_literals = find_substitution(records, start, changed)
        if len(fits) == 1:
            substitutions.append((records, fits[0], sub_literals))
            grouped.update(record["point"] for record in records)

    # ONE GATE OVER THE OLD DATA NET
    unmapped = []
    for record in comparison["differing"]:
        if record["point"] in grouped:
            continue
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
            unmapped.append(record)
            continue
        form, kind, old_pin, literal_pins, combination = chosen
        # the old data net in the routed netlist, and its check against the start's function
        _cell, register_pins = instance_pins[register]
        old_net = register_pins["D"][0]
        if routed.value[old_net].tobytes() != old.tobytes():
            print(f"eco_map: the routed net {old_net} on {register}/D does not carry the start's function",
                  file=sys.stderr)
            return 1
        rx, ry, _ = places[register]
        best = place_gate(kind, (rx, ry), [literals[c] for c in combination], literal_pins)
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
        edits.append(("use", gate, SPARE_KINDS[kind], gate))
        # The register keeps its data net and that net's wire, which runs to the register; the
        # old cone's last gate moves to a new net that feeds the spare, and the spare drives
        # the register's net.
        driver, driver_pin = routed.driver[old_net]
        old_function_net = new_net()
        lines_out.append(f"net {old_function_net}")
        edits.append(("net", old_function_net, None, None))
        disconnect(driver, driver_pin, old_net)
        connect(driver, driver_pin, old_function_net)
        disconnect(gate, old_pin, tie_net)
        connect(gate, old_pin, old_function_net)
        emit_taps(gate, cluster, taps, combination)
        connect(gate, "Y", old_net)

    # SUBSTITUTION OF ONE REGISTER OUTPUT
    if unmapped:
        fits, sub_literals = find_substitution(unmapped, start, changed)
        names = ", ".join(re.match(r"register (\S+)/D$", r["point"]).group(1) for r in unmapped)
        if len(fits) != 1:
            print(f"eco_map: {len(fits)} substitutions give the new function of {names}"
                  + (": " + "; ".join(f"{k} by {f} with s = {l}" for k, f, _kind, l in fits) if fits else ""),
                  file=sys.stderr)
            return 1
        substitutions.append((unmapped, fits[0], sub_literals))
    for records, fit, sub_literals in substitutions:
        names = ", ".join(sorted(re.match(r"register (\S+)/D$", r["point"]).group(1) for r in records))
        key, form, kind, literal = fit
        _reg, r_inst, r_pin = key.split(":")
        _cell, r_pins = instance_pins[r_inst]
        r_net = r_pins[r_pin][0]
        start_bits = {k: b for b, k in start.cut_key.items()}
        if routed.value[r_net].tobytes() != start.value[start_bits[key]].tobytes():
            print(f"eco_map: the routed net {r_net} on {r_inst}/{r_pin} does not carry the start's value",
                  file=sys.stderr)
            return 1
        _r_form, _kind, r_spare_pin, s_spare_pin = next(f for f in SUBSTITUTION_FORMS if f[0] == form)
        # loads of r's net: every one moves to the spare but the scan inputs; a scan input
        # that a buffer below the moved loads feeds comes back to r's net
        moved, scan_back = [], []
        for inst, pin, _k in routed.loads.get(r_net, []):
            if pin != "SI":
                moved.append((inst, pin))
        stack = [inst for inst, _pin in moved]
        seen = set()
        while stack:
            inst = stack.pop()
            if inst in seen:
                continue
            seen.add(inst)
            cell_name, pins = instance_pins[inst]
            if not BUFFER_CELLS.match(cell_name):
                continue
            for out_bit in pins.get("Y", []):
                for load, pin, _k in routed.loads.get(out_bit, []):
                    if pin == "SI":
                        scan_back.append((load, pin, out_bit))
                    else:
                        stack.append(load)
        # the spare is placed near the loads that move, which r's net reaches already
        anchor_points = [places[inst][:2] for inst, _pin in moved if inst in places] or [places[r_inst][:2]]
        anchor = (sum(x for x, _y in anchor_points) / len(anchor_points),
                  sum(y for _x, y in anchor_points) / len(anchor_points))
        best = place_gate(kind, anchor, [sub_literals[literal]], [s_spare_pin])
        if best is None:
            print(f"eco_map: no spare cluster has the cells and taps for the substitution of {r_inst}",
                  file=sys.stderr)
            return 1
        cost, cluster, (gate, gx, gy), taps = best
        # The spare drives the tree of r's loads, so it stands in the free cluster nearest
        # to them; a far tap comes from its register through a repeater (REPEAT_UM)
        nearest = None
        for each, members in sorted(spare_cells.items()):
            for inst, master, x, y in members:
                if inst not in used and master == SPARE_KINDS[kind]:
                    distance = abs(x - anchor[0]) + abs(y - anchor[1])
                    if nearest is None or distance < nearest[0]:
                        nearest = (distance, each, (inst, x, y))
        repeater = None
        if nearest is not None and nearest[1] != cluster:
            _d, cluster, (gate, gx, gy) = nearest
            near_taps = place_gate(kind, (gx, gy), [sub_literals[literal]], [s_spare_pin])
            taps = near_taps[3] if near_taps is not None and near_taps[1] == cluster else None
            if taps is None or taps[0][3] > REPEAT_UM:
                # The register's own output drives the repeater, an inverter where the literal
                # is its complement and a buffer otherwise, which stands beside the register and
                # takes the wire (a buffer after the register's own inverter was 53 ps slower)
                source_inst, source_pin = literal.lstrip("!").split(":")[1:]
                sx, sy, _ = places[source_inst]
                source_net = instance_pins[source_inst][1][source_pin][0]
                sources = [("INV" if literal.startswith("!") else "BUF", source_net)]
                choice = None
                for kind_needed, net in sources:
                    for each, members in sorted(spare_cells.items()):
                        for inst, master, x, y in members:
                            if inst in used or master != SPARE_KINDS[kind_needed]:
                                continue
                            distance = net_distance(net, x, y)
                            if distance is None or abs(x - sx) + abs(y - sy) > 2 * REPEAT_UM:
                                continue
                            # beside the source first: the repeater, not the source, takes the wire
                            total = 2 * distance + abs(x - gx) + abs(y - gy)
                            if choice is None or total < choice[0]:
                                choice = (total, kind_needed, net, distance, each, inst, x, y)
                if choice is None:
                    print(f"eco_map: no spare repeater is free to drive {literal_text(literal)}",
                          file=sys.stderr)
                    return 1
                _total, kind_needed, source_net = choice[:3]
                repeater = (kind_needed, source_net) + choice[3:]
                taps = []
            cost = nearest[0]
        used.add(gate)
        tie_net = f"spare_{cluster}_tie_lo"
        substitute_net = new_net()
        lines_out.append("")
        lines_out.append(f"# {names}: new D = old D with {literal_text(key)} replaced by {form} where "
                         f"s = {literal_text(literal)}; the comparison's {comparison['patterns']} patterns give "
                         "the new function of every one of them")
        lines_out.append(f"# {r_inst} {r_pin} (net {r_net}) keeps the scan path; its {len(moved)} other load(s) "
                         f"move to the spare's output, and {len(scan_back)} scan input(s) below them move to {r_net}")
        lines_out.append(f"# cluster {cluster}: {cost:.1f} um of Manhattan distance from the spare to "
                         f"the moved loads and the tap")
        lines_out.append(f"use {gate} {SPARE_KINDS[kind]} cluster {cluster} at {gx:.3f} {gy:.3f}")
        edits.append(("use", gate, SPARE_KINDS[kind], gate))
        lines_out.append(f"net {substitute_net}")
        edits.append(("net", substitute_net, None, None))
        for inst, pin in moved:
            disconnect(inst, pin, r_net)
            connect(inst, pin, substitute_net)
        for inst, pin, out_bit in scan_back:
            disconnect(inst, pin, out_bit)
            connect(inst, pin, r_net)
        disconnect(gate, r_spare_pin, tie_net)
        connect(gate, r_spare_pin, r_net)
        if repeater is None:
            emit_taps(gate, cluster, taps, [literal])
        else:
            kind_needed, source_net, distance, rep_cluster, rep, rx, ry = repeater
            used.add(rep)
            rep_net = new_net()
            disconnect(gate, s_spare_pin, tie_net)
            lines_out.append(f"# {s_spare_pin} = {literal_text(literal)}: from net {source_net} through a spare "
                             f"inverter {distance:.1f} um from that net, which drives the wire "
                             f"of {abs(rx - gx) + abs(ry - gy):.1f} um to the spare" if kind_needed == "INV" else
                             f"# {s_spare_pin} = {literal_text(literal)}: from net {source_net} through a spare "
                             f"buffer {distance:.1f} um from that net, which drives the wire of "
                             f"{abs(rx - gx) + abs(ry - gy):.1f} um to the spare")
            lines_out.append(f"use {rep} {SPARE_KINDS[kind_needed]} cluster {rep_cluster} at {rx:.3f} {ry:.3f}")
            edits.append(("use", rep, SPARE_KINDS[kind_needed], rep))
            lines_out.append(f"net {rep_net}")
            edits.append(("net", rep_net, None, None))
            disconnect(rep, "A", f"spare_{rep_cluster}_tie_lo")
            connect(rep, "A", source_net)
            connect(rep, "Y", rep_net)
            connect(gate, s_spare_pin, rep_net)
        connect(gate, "Y", substitute_net)

    # CHECK OF THE PATCHED ROUTED NETLIST
    # The patch applied in memory; every register's data input against the changed netlist.
    patched_instances = [(cell, inst, {pin: list(bits) for pin, bits in pins.items()})
                         for cell, inst, pins in routed_netlist.instances]
    by_name = {inst: pins for _cell, inst, pins in patched_instances}
    for edit in edits:
        if edit[0] == "disconnect":
            _, inst, pin, net = edit
            if by_name[inst].get(pin, [None])[0] != net:
                print(f"eco_map: {inst}/{pin} is not on {net}", file=sys.stderr)
                return 1
            by_name[inst][pin] = [f"{inst}__open__{pin}"]
        elif edit[0] == "connect":
            _, inst, pin, net = edit
            by_name[inst][pin] = [net]
    patched_netlist = netlist_sim.Netlist.__new__(netlist_sim.Netlist)
    patched_netlist.__dict__.update(routed_netlist.__dict__)
    patched_netlist.instances = patched_instances
    patched = netlist_sim.Evaluation(patched_netlist, cells, words=words,
                                     fixed={"in:scan_en": 0, "in:test_mode": 0})
    patched.cut_macro_outputs(args.macro, sorted(macro_outputs))
    # spare inputs left open read the tie net's low level
    for cell_name, inst, pins in patched_instances:
        for pin, bits in pins.items():
            if bits and bits[0].startswith(f"{inst}__open__"):
                patched.value[bits[0]] = patched.constants["ZEROS"].copy()
    patched.run()
    functional = netlist_sim.Evaluation(changed.netlist, cells, words=words,
                                        fixed={"in:scan_en": 0, "in:test_mode": 0})
    functional.cut_macro_outputs(args.macro, sorted(macro_outputs))
    functional.run()
    changed_d = {}
    for cell_name, inst, pins in changed.netlist.instances:
        cell = changed.cells.get(cell_name)
        if cell is not None and cell.sequential and "D" in pins:
            changed_d[inst] = pins["D"][0]
    compared, differing = 0, []
    for cell_name, inst, pins in patched_instances:
        cell = cells.get(cell_name)
        if cell is None or not cell.sequential or inst not in changed_d:
            continue
        compared += 1
        if patched.value[pins["D"][0]].tobytes() != functional.value[changed_d[inst]].tobytes():
            differing.append(inst)
    if differing or compared != len(changed_d):
        print(f"eco_map: the patched routed netlist differs from the changed netlist at {len(differing)} "
              f"register(s) ({', '.join(differing[:5])}); {compared} of {len(changed_d)} compared",
              file=sys.stderr)
        return 1
    header.append(f"# Check: the patched routed netlist, in functional mode, gives the changed netlist's data "
                  f"function at all {compared} registers on {comparison['patterns']} patterns.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines_out) + "\n")
    print("\n".join(header + lines_out))
    return 0

if __name__ == "__main__":
    sys.exit(main())
