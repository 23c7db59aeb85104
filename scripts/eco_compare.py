"""Compares two synthesized netlists of the top register by register.

Reads the start netlist (release 1.1's synthesis) and the netlist of the changed RTL, both
from the same synthesis script, and the Liberty files of the SS corner. Both are cut at
their registers, clock gates and tile instances (scripts/netlist_sim.py), and the cone in
front of every compare point is evaluated on the same random patterns in both:

- each register's data, set and reset pins, and each clock gate's enables, by instance name;
- each tile instance's input pins, bit by bit;
- each output port bit.

Writes a report (--out) that lists the compare points whose functions differ, with the
size and inputs of their cones in both netlists, and a JSON file (--json) with the same
for scripts/eco_map.py. Exits 1 if the netlists do not have the same registers and ports,
or if no compare point differs while --expect-change is given, and 2 if a netlist cannot
be read. A point whose signatures are equal is taken as unchanged: random patterns show a
difference, but do not prove equality; sign-off's equiv check proves the patched layout
equal to the changed RTL's netlist.
"""

import argparse
import json
import sys

import netlist_sim

SKIP_PINS = {"CLK", "GCLK"}


def cone(evaluation, bit, limit=2000):
    """Gates in the fan-in of a net up to the cut points, and the cut points reached."""
    instances = {inst: (cell, pins) for cell, inst, pins in evaluation.netlist.instances}
    gates, inputs, stack, seen = [], set(), [bit], set()
    while stack and len(gates) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in evaluation.cut_key:
            inputs.add(evaluation.cut_key[net])
            continue
        if net not in evaluation.driver:
            inputs.add(net)
            continue
        inst, _pin = evaluation.driver[net]
        cell_name, pins = instances[inst]
        gates.append(inst)
        cell = evaluation.cells[cell_name]
        for pin in cell.inputs:
            stack.extend(pins.get(pin, []))
    return gates, sorted(inputs)


def compare_points(evaluation):
    """{point name: net bit} for registers, clock gates, tile inputs and output ports."""
    points = {}
    for cell_name, inst, pins in evaluation.netlist.instances:
        cell = evaluation.cells.get(cell_name)
        if cell is None:
            for pin, bits in pins.items():
                for k, bit in enumerate(bits):
                    if evaluation.cut_key.get(bit, "").startswith(f"macro:{inst}:"):
                        continue
                    points[f"macro {inst}/{pin}[{k}]"] = bit
        elif cell.sequential:
            for pin in cell.inputs:
                if pin in SKIP_PINS:
                    continue
                for bit in pins.get(pin, []):
                    points[f"register {inst}/{pin}"] = bit
    for port in evaluation.netlist.outputs:
        for bit in evaluation.netlist.port_bits(port):
            points[f"output {bit}"] = bit
    return points


def evaluate(path, cells, words, macro):
    netlist = netlist_sim.Netlist(path)
    evaluation = netlist_sim.Evaluation(netlist, cells, words=words)
    driven = set(evaluation.driver) | set(evaluation.cut_key)
    outputs = set()
    for cell_name, _inst, pins in netlist.instances:
        if cell_name == macro:
            for pin, bits in pins.items():
                if any(bit not in driven and not bit.startswith("1'b") for bit in bits):
                    outputs.add(pin)
    evaluation.cut_macro_outputs(macro, sorted(outputs))
    evaluation.run()
    return evaluation


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="netlist of the start (release 1.1)")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib-dir", default=netlist_sim.ASAP7_LIB_DIR)
    parser.add_argument("--macro", default="cpr_tile", help="cell name of the hardened block")
    parser.add_argument("--words", type=int, default=256, help="64-pattern words (default 256)")
    parser.add_argument("--expect-change", action="store_true",
                        help="fail if no compare point differs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        cells = netlist_sim.read_liberty(netlist_sim.library_files(args.lib_dir, "SS"))
        start = evaluate(args.start, cells, args.words, args.macro)
        changed = evaluate(args.changed, cells, args.words, args.macro)
    except (OSError, ValueError) as error:
        print(f"eco_compare: {error}", file=sys.stderr)
        return 2

    start_points = compare_points(start)
    changed_points = compare_points(changed)
    only_start = sorted(set(start_points) - set(changed_points))
    only_changed = sorted(set(changed_points) - set(start_points))
    differing = []
    for point in sorted(set(start_points) & set(changed_points)):
        if start.signature(start_points[point]) != changed.signature(changed_points[point]):
            differing.append(point)

    patterns = args.words * 64
    lines = [
        "# Register-by-register comparison of two synthesized netlists (scripts/eco_compare.py)",
        f"start:   {args.start}",
        f"changed: {args.changed}",
        f"patterns: {patterns} random, the same at every cut point of both",
        f"compare points: {len(start_points)} in the start, {len(changed_points)} in the changed netlist",
        f"registers and clock gates: {sum(1 for p in start_points if p.startswith('register'))} compare pins",
        f"points in one netlist only: {len(only_start)} start, {len(only_changed)} changed",
        f"points whose functions differ: {len(differing)}",
        "",
    ]
    for point in only_start:
        lines.append(f"only in the start: {point}")
    for point in only_changed:
        lines.append(f"only in the changed netlist: {point}")
    records = []
    for point in differing:
        start_gates, start_inputs = cone(start, start_points[point])
        changed_gates, changed_inputs = cone(changed, changed_points[point])
        lines.append(f"differs: {point}")
        lines.append(f"  start cone:   {len(start_gates)} gates, {len(start_inputs)} inputs, "
                     f"net {start_points[point]}")
        lines.append(f"  changed cone: {len(changed_gates)} gates, {len(changed_inputs)} inputs, "
                     f"net {changed_points[point]}")
        added = sorted(set(changed_inputs) - set(start_inputs))
        dropped = sorted(set(start_inputs) - set(changed_inputs))
        lines.append(f"  inputs added: {', '.join(added) or 'none'}; dropped: {', '.join(dropped) or 'none'}")
        mismatch = sum(bin(int(w)).count("1") for w in
                       (start.value[start_points[point]] ^ changed.value[changed_points[point]]))
        lines.append(f"  patterns that differ: {mismatch} of {patterns}")
        records.append({
            "point": point,
            "start_net": start_points[point],
            "changed_net": changed_points[point],
            "start_cone_gates": len(start_gates),
            "changed_cone_gates": len(changed_gates),
            "start_inputs": start_inputs,
            "changed_inputs": changed_inputs,
            "patterns_differing": mismatch,
        })
    status = 0
    if only_start or only_changed:
        lines.append("FAIL: the netlists do not have the same registers, tile pins and ports")
        status = 1
    if args.expect_change and not differing:
        lines.append("FAIL: no compare point differs, though a change was expected")
        status = 1
    if status == 0:
        lines.append(f"PASS: {len(differing)} compare point(s) changed, all others equal on {patterns} patterns")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.json, "w") as handle:
        json.dump({"start": args.start, "changed": args.changed, "patterns": patterns,
                   "differing": records}, handle, indent=1)
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
