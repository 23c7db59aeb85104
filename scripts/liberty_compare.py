"""Timing models of the hand-off against flat timing of their level.

For each level and corner, reads the model LEVEL_CORNER.lib from the hand-off
folder and writes, into OUT, a one-instance wrapper netlist of it and the port
constraints that both timings share (the model's clocks propagated with a
20 ps transition at their pins, the constraints' 5 % derates, the project's
driving cell on the data inputs and its load, port delays of 0
on the clock that each model arc names, ports without arcs held at 0, and no
hold check on the top's resets). The top's bound on its reset inputs (one clk
period, clock latency ignored) is not in the model, so the flat session
reports their slack under it apart. It then runs flow/handoff/liberty_compare.tcl in the static
timer twice: flat (the level's netlist and extraction, the top's tiles by their
model) and on the model. It compares, port by port: the setup and hold slack of
the paths from each input, the latest and earliest arrival at each output
(clock to output), and the model's clock tree arcs, at the slew at its clock
pin, against the earliest and latest clock arrival of every register of the
level without derates. The timing model counts a tile's registers in its clock
tree arcs, at the arrival at the tile's clock pin plus the tile model's own
clock tree arc at the slew there, so the flat figure of the top counts them so
too, with the tile model of the same corner.

Prints one table for all levels and corners and writes the port rows to
OUT/ports.tsv. A difference is the model's figure minus the flat one: a
negative slack difference, a positive difference in the latest output arrival
or a negative one in the earliest makes the model the more pessimistic; the
opposite is optimistic, and the table counts both. The script exits 1 when a session fails, an input
is missing or unreadable, a port is timed in one view and not the other, or a
difference exceeds the limit.

    python3 scripts/liberty_compare.py --handoff DIR [--out DIR] [--sta sta]
        [--threads 4] [--platform ASAP7] [--limit-ps 3] [--levels ...] [--corners ...]
"""

import argparse
import bisect
import collections
import math
import os
import pathlib
import re
import subprocess
import sys

# Project periods, so that slacks read as usual; they do not enter the differences.
PERIODS_PS = {"clk": 941, "pclk": 10000}
# Loads of the project's constraints: the tile budget's 25 fF and the top's 10 fF
LOADS_FF = {"cpr_tile": 25, "cpr_top": 10}
# The top's asynchronous resets have no hold check. Their bound of one clk period with the
# clock latency ignored is not in the model, whose reset arcs are plain setup checks, so
# both views compare those, and the flat view reports the slack under the bound apart.
RESET_INPUTS = {"cpr_tile": [], "cpr_top": ["rst_n", "presetn"]}
DRIVER = "BUFx4_ASAP7_75t_L"
# The clock pins take a set transition instead of the driver, so that the flat clock
# latency and the model's clock tree arcs count from the same pin at the same slew.
CLOCK_SLEW_PS = 20
# Hardened blocks inside a level, timed flat by their own model: their registers' clock
# latency is the arrival at the block's clock pin plus the model's clock tree arc.
BLOCKS = {"cpr_tile": None, "cpr_top": "cpr_tile"}
# Classes in which a higher model figure than the flat one hides a miss
OPTIMISTIC_IF_HIGHER = {"setup", "hold", "output_min"}


class CompareError(Exception):
    pass


def groups(text, keyword):
    """Yields (argument, body) of every 'keyword (argument) { body }' group at any depth."""
    pattern = re.compile(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    for match in pattern.finditer(text):
        depth = 1
        at = match.end()
        while depth:
            char = text[at]
            depth += char == "{"
            depth -= char == "}"
            at += 1
        yield match.group(1), text[match.end():at - 1]


def numbers(text):
    return [float(word) for word in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_model(path):
    """Pins of the model's cell: {name: {direction, clock, related, tree}}."""
    text = pathlib.Path(path).read_text()
    templates = {name: numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1))
                 for name, body in groups(text, r"lu_table_template") if "index_1" in body}
    cells = list(groups(text, r"\bcell"))
    if len(cells) != 1:
        raise CompareError(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    for name, body in groups(cells[0][1], r"\n\s*pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise CompareError(f"{path}: pin {name} has no direction")
        pin = {"direction": direction.group(1), "clock": bool(re.search(r"clock\s*:\s*true", body)),
               "related": set(), "tree": {}}
        for _, timing in groups(body, r"\btiming"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else "combinational"
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for template, table in groups(timing, r"cell_rise"):
                    index = re.search(r"index_1\s*\(([^)]*)\)", table)
                    index = numbers(index.group(1)) if index else templates.get(template)
                    if index is None:
                        raise CompareError(f"{path}: no index for the {kind} arc of {name}")
                    values = numbers(re.search(r"values\s*\(([^)]*)\)", table).group(1))
                    pin["tree"][kind] = (index, values)
            elif related and kind not in ("min_pulse_width", "minimum_period"):
                pin["related"].add(related.group(1))
        pins[name] = pin
    if not pins:
        raise CompareError(f"{path}: no pins")
    return pins


def interpolate(index, values, x):
    """Linear in a one-dimensional table, extended at its ends."""
    if len(index) != len(values) or len(index) < 2:
        raise CompareError("clock tree table and index differ in length")
    at = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    y0, y1 = values[at - 1], values[at]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def buses(pins):
    """{base name: width or None} of the model's pins, in order of first appearance."""
    found = collections.OrderedDict()
    for name in pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            base, bit = match.group(1), int(match.group(2))
            found[base] = max(found.get(base) or 0, bit + 1)
        else:
            found[name] = None
    return found


def write_wrapper(level, pins, path):
    ports = buses(pins)
    lines = [f"// Generated by scripts/liberty_compare.py: {level}'s timing model, pins wired to ports",
             f"module {level}_model ({', '.join(ports)});"]
    for base, width in ports.items():
        first = f"{base}[0]" if width else base
        direction = pins[first]["direction"]
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{base};")
    lines.append(f"  {level} u_model ({', '.join(f'.{base}({base})' for base in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_sdc(level, corner, pins, path):
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    for clock in clocks:
        if clock not in PERIODS_PS:
            raise CompareError(f"{level}: no period for clock {clock}")
    lines = [f"# Generated by scripts/liberty_compare.py for {level} at {corner}: the port",
             "# constraints that the flat and the model timing share.", ""]
    for clock in clocks:
        lines.append(f"create_clock -name {clock} -period {PERIODS_PS[clock]} [get_ports {clock}]")
    lines += ["set_propagated_clock [all_clocks]",
              "set_timing_derate -early 0.95 -cell_delay",
              "set_timing_derate -late 1.05 -cell_delay",
              "set_timing_derate -early 0.95 -net_delay",
              "set_timing_derate -late 1.05 -net_delay",
              f"set_driving_cell -lib_cell {DRIVER} -pin Y [all_inputs -no_clocks]",
              f"set_input_transition {CLOCK_SLEW_PS} [get_ports {{{' '.join(clocks)}}}]",
              f"set_load {LOADS_FF[level]} [all_outputs]"]
    for name, pin in pins.items():
        if pin["clock"]:
            continue
        related = sorted(pin["related"])
        if len(related) > 1:
            raise CompareError(f"{level}: pin {name} has arcs on {related}")
        command = "set_input_delay" if pin["direction"] == "input" else "set_output_delay"
        if not related:
            if pin["direction"] != "input":
                raise CompareError(f"{level}: output {name} has no arc")
            lines.append(f"set_case_analysis 0 [get_ports {{{name}}}]")
        else:
            lines.append(f"{command} 0 -clock {related[0]} [get_ports {{{name}}}]")
    resets = RESET_INPUTS[level]
    if resets:
        lines.append(f"set_false_path -hold -from [get_ports {{{' '.join(resets)}}}]")
    path.write_text("\n".join(lines) + "\n")


def run_view(args, level, corner, view, wrapper, sdc, out):
    stem = out / f"{level}_{corner.lower()}_{view}"
    table = stem.with_suffix(".tsv")
    table.unlink(missing_ok=True)
    env = dict(os.environ, COMPARE_LEVEL=level, COMPARE_CORNER=corner, COMPARE_VIEW=view,
               HANDOFF_DIR=args.handoff, COMPARE_OUT=str(table), COMPARE_WRAPPER=str(wrapper),
               COMPARE_SDC=str(sdc), ASAP7_PLATFORM=args.platform,
               COMPARE_RESETS=" ".join(RESET_INPUTS[level]), COMPARE_RESET_BOUND=str(PERIODS_PS["clk"]))
    with open(stem.with_suffix(".log"), "w") as log:
        result = subprocess.run([args.sta, "-no_splash", "-exit", "-threads", str(args.threads),
                                 "flow/handoff/liberty_compare.tcl"], env=env, stdout=log,
                                stderr=subprocess.STDOUT, timeout=args.timeout_s)
    text = stem.with_suffix(".log").read_text()
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
    if result.returncode != 0 or errors or not table.is_file():
        raise CompareError(f"{view} session of {level} {corner} failed: "
                           f"{errors[0] if errors else 'exit ' + str(result.returncode)} ({stem}.log)")
    values = {}
    for line in table.read_text().splitlines()[1:]:
        kind, name, value = line.split("\t")
        number = float(value) if value else math.inf
        values[(kind, name)] = None if math.isinf(number) or math.isnan(number) else number
    return values


def block_clock_latency(args, level, corner, flat):
    """{clock: [(earliest, latest, pin)]} of the registers inside each hardened block.

    The arrival and slew at the block's clock pin come from the flat session; the
    block model's clock tree arcs at that slew add the latency inside it."""
    block = BLOCKS[level]
    arrivals = collections.defaultdict(dict)
    for (kind, name), value in flat.items():
        if kind.startswith("tile_"):
            arrivals[name][kind] = value
    if not arrivals:
        return {}
    if block is None:
        raise CompareError(f"{level} {corner}: block clock pins in a level without blocks")
    block_pins = read_model(pathlib.Path(args.handoff) / f"{block}_{corner.lower()}.lib")
    latency = collections.defaultdict(list)
    for name, found in sorted(arrivals.items()):
        clock, pin = name.split(" ", 1)
        port = pin.rsplit("/", 1)[-1]
        tree = block_pins.get(port, {}).get("tree", {})
        if (set(tree) != {"min_clock_tree_path", "max_clock_tree_path"} or len(found) != 4
                or None in found.values()):
            raise CompareError(f"{level} {corner}: no clock tree arcs or arrivals for {pin}")
        early = found["tile_arrival_min"] + interpolate(*tree["min_clock_tree_path"], found["tile_slew_min"])
        late = found["tile_arrival_max"] + interpolate(*tree["max_clock_tree_path"], found["tile_slew_max"])
        latency[clock].append((early, late, pin))
    return latency


def compare(args, level, corner, out, rows):
    """Returns the summary lines and the faults of one level and corner."""
    model_path = pathlib.Path(args.handoff) / f"{level}_{corner.lower()}.lib"
    pins = read_model(model_path)
    wrapper = out / f"{level}_model.v"
    sdc = out / f"{level}_{corner.lower()}.sdc"
    write_wrapper(level, pins, wrapper)
    write_sdc(level, corner, pins, sdc)
    flat = run_view(args, level, corner, "flat", wrapper, sdc, out)
    model = run_view(args, level, corner, "model", wrapper, sdc, out)

    faults = []
    classes = collections.OrderedDict((kind, []) for kind in ("setup", "hold", "output_max", "output_min"))
    for (kind, name), flat_value in flat.items():
        if kind not in classes:
            continue
        model_value = model.get((kind, name))
        if (kind, name) not in model:
            faults.append(f"{level} {corner}: {kind} {name} missing in the model session")
            continue
        if flat_value is None and model_value is None:
            continue
        if flat_value is None or model_value is None:
            faults.append(f"{level} {corner}: {kind} {name} timed in one view only "
                          f"(flat {flat_value}, model {model_value})")
            continue
        difference = model_value - flat_value
        classes[kind].append((difference, name))
        rows.append(f"{level}\t{corner}\t{kind}\t{name}\t{flat_value:.2f}\t{model_value:.2f}\t{difference:+.2f}")

    lines = []
    labels = {"setup": "input setup slack", "hold": "input hold slack",
              "output_max": "output, latest arrival", "output_min": "output, earliest arrival"}
    for kind, found in classes.items():
        if not found:
            lines.append(f"{level:9} {corner:3} {labels[kind]:28} {'no timed port':>5}")
            continue
        worst = max(found, key=lambda item: abs(item[0]))
        mean = sum(item[0] for item in found) / len(found)
        beyond = sorted((item for item in found if abs(item[0]) > args.limit_ps), key=lambda item: -abs(item[0]))
        optimistic = [item for item in beyond if (item[0] > 0) == (kind in OPTIMISTIC_IF_HIGHER)]
        lines.append(f"{level:9} {corner:3} {labels[kind]:28} {len(found):5d} {mean:+8.2f} "
                     f"{worst[0]:+8.2f}  {worst[1]}; {len(beyond)} beyond {args.limit_ps:g} ps, "
                     f"{len(optimistic)} of them optimistic")
        for difference, name in beyond:
            side = "optimistic" if (difference, name) in optimistic else "pessimistic"
            faults.append(f"{level} {corner}: {labels[kind]} differs by {difference:+.2f} ps at {name} ({side})")

    for name in RESET_INPUTS[level]:
        bounded = flat.get(("reset_bound", name))
        if bounded is None:
            faults.append(f"{level} {corner}: no slack of {name} under its bound")
            continue
        lines.append(f"{level:9} {corner:3} {'reset bound, ' + name:28} {'':5} {'':8} {'':8}  flat slack "
                     f"{bounded:.2f} ps under {PERIODS_PS['clk']} ps without clock latency; not in the model")
        rows.append(f"{level}\t{corner}\treset_bound\t{name}\t{bounded:.2f}\t\t")

    block_latency = block_clock_latency(args, level, corner, flat)
    for clock in sorted(name for name, pin in pins.items() if pin["clock"]):
        tree = pins[clock]["tree"]
        slew = model.get(("clock_slew", clock))
        if slew is None or set(tree) != {"min_clock_tree_path", "max_clock_tree_path"}:
            faults.append(f"{level} {corner}: no clock tree arcs or slew for {clock}")
            continue
        own_earliest = flat.get(("clock_earliest", clock))
        own_latest = flat.get(("clock_latest", clock))
        mean = flat.get(("clock_mean", clock))
        count = flat.get(("clock_registers", clock))
        blocks = block_latency.get(clock, [])
        earliest = min([own_earliest] + [early for early, _, _ in blocks])
        latest = max([own_latest] + [late for _, late, _ in blocks])
        low = interpolate(*tree["min_clock_tree_path"], slew)
        high = interpolate(*tree["max_clock_tree_path"], slew)
        inside_low = inside_high = ""
        if blocks:
            first = min(blocks)
            last = max(blocks, key=lambda block: block[1])
            inside_low = f"; tile registers from {first[0]:.2f} at {first[2]}"
            inside_high = f"; tile registers to {last[1]:.2f} at {last[2]}"
        lines.append(f"{level:9} {corner:3} {'clock tree, ' + clock + ' min':28} {int(count):5d} "
                     f"{'':8} {low - earliest:+8.2f}  model {low:.2f}, flat earliest {earliest:.2f} "
                     f"(own registers {own_earliest:.2f}, mean {mean:.2f}{inside_low}) ps")
        lines.append(f"{level:9} {corner:3} {'clock tree, ' + clock + ' max':28} {int(count):5d} "
                     f"{'':8} {high - latest:+8.2f}  model {high:.2f}, flat latest {latest:.2f} "
                     f"(own registers {own_latest:.2f}{inside_high}) ps")
        rows.append(f"{level}\t{corner}\tclock_min\t{clock}\t{earliest:.2f}\t{low:.2f}\t{low - earliest:+.2f}")
        rows.append(f"{level}\t{corner}\tclock_max\t{clock}\t{latest:.2f}\t{high:.2f}\t{high - latest:+.2f}")
        for label, difference in (("min", low - earliest), ("max", high - latest)):
            if abs(difference) > args.limit_ps:
                faults.append(f"{level} {corner}: clock tree {clock} {label} differs by {difference:+.2f} ps")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", default=None)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--platform", default=os.environ.get(
        "ASAP7_PLATFORM", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")))
    parser.add_argument("--limit-ps", type=float, default=3.0)
    parser.add_argument("--timeout-s", type=int, default=1200)
    parser.add_argument("--levels", nargs="+", default=["cpr_tile", "cpr_top"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    out = pathlib.Path(args.out or pathlib.Path(args.handoff) / "work" / "liberty_compare")
    out.mkdir(parents=True, exist_ok=True)
    rows = ["level\tcorner\tkind\tname\tflat_ps\tmodel_ps\tdifference_ps"]
    faults = []
    print(f"{'level':9} {'cor':3} {'arcs':28} {'ports':>5} {'mean':>8} {'worst':>8}  where "
          "(model minus flat, ps)")
    for level in args.levels:
        for corner in args.corners:
            try:
                lines, found = compare(args, level, corner, out, rows)
            except (OSError, CompareError, subprocess.TimeoutExpired) as error:
                print(f"{level:9} {corner:3} FAIL: {error}")
                faults.append(str(error))
                continue
            print("\n".join(lines))
            faults += found
    (out / "ports.tsv").write_text("\n".join(rows) + "\n")
    for fault in faults:
        print(f"    {fault}")
    print(f"liberty_compare: {'FAIL' if faults else 'PASS'} (limit {args.limit_ps} ps, "
          f"{len(faults)} faults, ports in {out / 'ports.tsv'})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
