"""Floorplan and scan targets of the placed tile.

Reads the tile's DEF, the chain list that the stitch stage writes, and the
flow's layer setting (flow/tile/setup.tcl). Checks that:

- die and core are square;
- every signal pin lies on the east (spine) edge, on a layer from M2 to M5,
  with the clock pin at the middle of the edge, the inputs between the two
  halves, and the results of test phase 0 and of test phase 1 each in a half
  of their own;
- the supply pins are on M5 alone, and the flow routes no higher than M5;
- no flop is left without scan, and the scan chains, traced through the
  netlist from each scan_in to its scan_out, hold every scan flop once, no
  chain over 2,000 flops, as the chain list says.

Prints one line a check and fails if any fails.

    python3 scripts/tile_check.py --def TILE.def --chains scan_chains.txt
"""

import argparse
import re
import sys

from def_reader import DefError, read_def

EDGE_TOLERANCE_UM = 0.5
MIDDLE_TOLERANCE_UM = 1.0
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5"}
SUPPLY_LAYERS = {"M5"}
CHAIN_LIMIT = 2000
RESULT_BUSES = ("res_wsum", "res_sym")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def bus_bit(name):
    found = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def check_outline(design, report):
    x0, y0, x1, y1 = design["die"]
    report("die is square", abs((x1 - x0) - (y1 - y0)) < 0.001, f"{x1 - x0:.3f} x {y1 - y0:.3f} um")
    rows = design["rows"]
    if not rows:
        report("core rows", False, "no rows")
        return
    width = max(r["x"] + r["width"] for r in rows) - min(r["x"] for r in rows)
    ys = sorted({r["y"] for r in rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.0
    height = ys[-1] + row_height - ys[0]
    report("core is square", abs(width - height) < 0.06, f"{width:.3f} x {height:.3f} um")


def check_pins(design, report):
    x0, y0, x1, y1 = design["die"]
    signals = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    supplies = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}

    unplaced = [n for n, p in signals.items() if p["at"] is None]
    off_edge = [n for n, p in signals.items() if p["at"] and abs(p["at"][0] - x1) > EDGE_TOLERANCE_UM]
    report("signal pins on the east edge", signals and not unplaced and not off_edge,
           f"{len(signals)} pins, {len(off_edge)} elsewhere, {len(unplaced)} unplaced {(off_edge + unplaced)[:5]}")

    bad_layers = [n for n, p in signals.items() if not set(p["layers"]) <= SIGNAL_LAYERS]
    report("signal pins on M2 to M5", not bad_layers, f"{bad_layers[:5]}")
    bad_supply = [n for n, p in supplies.items() if not p["layers"] or not set(p["layers"]) <= SUPPLY_LAYERS]
    report("supply pins on M5", supplies and not bad_supply, f"{len(supplies)} supply pins, {bad_supply[:5]}")

    middle = (y0 + y1) / 2
    clock = signals.get("clk")
    report("clock pin at the middle of the edge", clock and clock["at"] and abs(clock["at"][1] - middle) <= MIDDLE_TOLERANCE_UM,
           f"clk at y {clock['at'][1] if clock and clock['at'] else None}, middle {middle:.3f}")

    phases = {0: [], 1: []}
    for name, pin in signals.items():
        bus, bit = bus_bit(name)
        if bus in RESULT_BUSES and pin["at"]:
            width = 1 + max(bus_bit(n)[1] for n in signals if bus_bit(n)[0] == bus)
            phases[0 if bit < width // 2 else 1].append(pin["at"][1])
    inputs = [p["at"][1] for n, p in signals.items() if p["direction"] == "INPUT" and n != "clk" and p["at"]]
    if phases[0] and phases[1] and inputs:
        apart = min(phases[0]) > max(inputs) >= min(inputs) > max(phases[1]) or \
            min(phases[1]) > max(inputs) >= min(inputs) > max(phases[0])
        report("inputs in the middle, one test phase in each half", apart,
               f"phase 0 {min(phases[0]):.1f}-{max(phases[0]):.1f}, inputs {min(inputs):.1f}-{max(inputs):.1f}, "
               f"phase 1 {min(phases[1]):.1f}-{max(phases[1]):.1f} um")
    else:
        report("inputs in the middle, one test phase in each half", False, "result or input pins missing")


def check_layers(setup, report):
    text = open(setup).read()
    found = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", text)
    report("flow routes on M5 at most", found and int(found.group(2)) <= 5,
           found.group(0) if found else f"no set_routing_layers in {setup}")


def check_scan(design, chains_file, report):
    cells = design["cells"]
    plain = [n for n, c in cells.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    # Spare flops (flow/spares.tcl) hold no state of the design and stay off the chains.
    spares = [n for n in plain if re.match(r"^spare_\d+_dffhqnx1_\d+$", n)]
    unscanned = [n for n in plain if n not in spares]
    report("every flop has scan, spare flops aside", not unscanned,
           f"{len(unscanned)} without, {unscanned[:5]}; {len(spares)} spare flops")

    # loads of each net, and the net on each instance pin
    loads = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        loads[net] = connections
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    port_net = {n: p["net"] for n, p in design["pins"].items()}

    def next_links(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                continue
            master = cells.get(inst, {}).get("master", "")
            if master.startswith("SDFH") and pin == "SI":
                found.append((inst, pin))
            elif PASS_THROUGH.match(master) and pin == "A" and (inst, "Y") in pin_net and inst not in seen:
                seen.add(inst)
                found += next_links(pin_net[(inst, "Y")], seen)
        return found

    scan_flops = {n for n, c in cells.items() if c["master"].startswith("SDFH")}
    on_chains = set()
    lengths = []
    k = 0
    ok = True
    while f"scan_in[{k}]" in port_net:
        net = port_net[f"scan_in[{k}]"]
        count = 0
        end = None
        while True:
            links = next_links(net, set())
            if len(links) != 1:
                report(f"chain {k} traced", False, f"{len(links)} links after {count} flops")
                ok = False
                break
            inst, pin = links[0]
            if inst == "PIN":
                end = pin
                break
            if inst in on_chains:
                report(f"chain {k} traced", False, f"{inst} met twice")
                ok = False
                break
            on_chains.add(inst)
            count += 1
            net = pin_net.get((inst, "QN"))
        if end is not None:
            report(f"chain {k} from scan_in[{k}] to {end}", end == f"scan_out[{k}]" and count <= CHAIN_LIMIT,
                   f"{count} flops, limit {CHAIN_LIMIT}")
        lengths.append(count)
        k += 1
    report("scan chains found", k > 0, f"{k} chains")
    report("every scan flop on one chain", ok and on_chains == scan_flops,
           f"{len(on_chains)} of {len(scan_flops)} scan flops")

    if chains_file:
        listed = [int(m.group(1)) for m in re.finditer(r"^chain \d+ \S+ -> \S+ (\d+) flops", open(chains_file).read(), re.M)]
        report("chains as the chain list says", listed == lengths, f"listed {listed}, traced {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--setup", default="flow/tile/setup.tcl")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
    except DefError as error:
        print(f"tile_check: {error}", file=sys.stderr)
        return 1

    failures = []

    def report(name, passed, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            failures.append(name)

    check_outline(design, report)
    check_pins(design, report)
    check_layers(args.setup, report)
    check_scan(design, args.chains, report)
    print(f"tile_check: {len(failures)} of the checks failed" if failures else "tile_check: all checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
