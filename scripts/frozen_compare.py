"""Release 1.1 against release 1.0: ports, registers and scan chains of one level.

Reads two gate netlists of one level in Verilog, the start (release 1.0's routed
netlist, rebuilt from its commit) and the final (release 1.1's), with the kit's
cell models for pin directions and, for the top, each one's tile netlist
(--macro cpr_tile=START_TILE.v,FINAL_TILE.v) so that chains through the tiles
can be traced. Writes a short report to standard output and exits 1 when:

- a port is added, removed or changes direction;
- a register is removed or renamed, or one is added whose name does not match
  an --except pattern (the spare cells), or a register's cell changes to
  another kind (a size may change: SDFHx1 to SDFHx2, not SDFH to DFFHQN);
- a scan chain's order differs: the same flops, and the same tile chains, in
  the same order on the same scan_in port.

This is the comparison that stands in for the logic item of sign-off's
[frozen] check at the top, whose start and final are laid out independently:
the final's remapped gate cones then differ from the start's although both
equal the same synthesized netlist, which sign-off's equiv check proves.

    python3 scripts/frozen_compare.py --start S.v --final F.v [--macro cpr_tile=S_T.v,F_T.v] [--except 'spare_*']
"""
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_flush  # noqa: E402  (the project's netlist reader and chain tracer)


def family(master):
    """A cell's kind without its drive strength and threshold flavour."""
    name = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"x\d+(p\d+)?f?$", "", name)


def load(path, macros, directions):
    module, _ = scan_flush.read_netlist(path)
    traced, problems = scan_flush.trace(module, directions, macros)
    sequential = scan_flush.sequential_masters(directions)
    registers = {name: master for name, (master, _) in module.instances.items() if master in sequential}
    chains = {}
    for k, chain in traced.chains.items():
        order = []
        for element in chain["elements"]:
            if element[0] == "flop":
                order.append(element[1])
            else:
                order.append(f"{element[1]}.{element[2]}")
        chains[k] = order
    return module, registers, chains, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="release 1.0's netlist of the level")
    parser.add_argument("--final", required=True, help="release 1.1's netlist of the level")
    parser.add_argument("--macro", action="append", default=[],
                        help="NAME=START_NETLIST,FINAL_NETLIST of a hardened block inside the level")
    parser.add_argument("--except", dest="excepted", action="append", default=[],
                        help="pattern of register names that the final may add (the spare cells)")
    args = parser.parse_args()

    try:
        directions = scan_flush.cell_directions()
        start_macros, final_macros = [], []
        for spec in args.macro:
            name, paths = spec.split("=", 1)
            start_path, final_path = paths.split(",", 1)
            start_macros.append(f"{name}={start_path}")
            final_macros.append(f"{name}={final_path}")
        start = load(args.start, scan_flush.load_macros(start_macros, directions), directions)
        final = load(args.final, scan_flush.load_macros(final_macros, directions), directions)
    except (scan_flush.NetlistError, OSError, ValueError) as error:
        print(f"frozen_compare: FAIL: cannot read the netlists: {error}")
        return 1

    faults = []
    (start_module, start_registers, start_chains, start_problems) = start
    (final_module, final_registers, final_chains, final_problems) = final
    for label, problems in (("start", start_problems), ("final", final_problems)):
        for problem in problems:
            faults.append(f"{label}: {problem}")

    # PORTS
    start_ports = dict(start_module.directions)
    final_ports = dict(final_module.directions)
    for port in sorted(set(start_ports) | set(final_ports)):
        if start_ports.get(port) != final_ports.get(port):
            faults.append(f"port {port}: {start_ports.get(port, 'absent')} in the start, "
                          f"{final_ports.get(port, 'absent')} in the final")

    # REGISTERS
    def excepted(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.excepted)

    removed = sorted(set(start_registers) - set(final_registers))
    added = sorted(set(final_registers) - set(start_registers))
    spare = [name for name in added if excepted(name)]
    for name in removed:
        faults.append(f"register {name} ({start_registers[name]}) is not in the final")
    for name in added:
        if not excepted(name):
            faults.append(f"register {name} ({final_registers[name]}) is new in the final")
    kept = sorted(set(start_registers) & set(final_registers))
    resized = 0
    for name in kept:
        if family(start_registers[name]) != family(final_registers[name]):
            faults.append(f"register {name}: {start_registers[name]} in the start, {final_registers[name]} in the final")
        elif start_registers[name] != final_registers[name]:
            resized += 1

    # SCAN CHAINS
    for k in sorted(set(start_chains) | set(final_chains)):
        a, b = start_chains.get(k), final_chains.get(k)
        if a is None or b is None:
            faults.append(f"chain {k} is only in the {'final' if a is None else 'start'}")
        elif a != b:
            first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
            faults.append(f"chain {k}: order differs from element {first} "
                          f"({a[first] if first < len(a) else 'end'} against {b[first] if first < len(b) else 'end'}); "
                          f"{len(a)} and {len(b)} elements")

    print(f"frozen_compare: start {args.start}, final {args.final}")
    print(f"frozen_compare: ports {len(start_ports)} and {len(final_ports)}; registers {len(start_registers)} "
          f"and {len(final_registers)}, {len(kept)} kept ({resized} resized), {len(spare)} added under "
          f"{args.excepted or 'no pattern'}; chains {len(start_chains)} and {len(final_chains)}")
    for k in sorted(final_chains):
        print(f"frozen_compare: chain {k}: {len(final_chains[k])} elements")
    if faults:
        for fault in faults[:20]:
            print(f"frozen_compare: {fault}")
        if len(faults) > 20:
            print(f"frozen_compare: ... {len(faults) - 20} more")
        print(f"frozen_compare: FAIL ({len(faults)} differences)")
        return 1
    print("frozen_compare: PASS (ports, registers and scan chain order as in the start)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
