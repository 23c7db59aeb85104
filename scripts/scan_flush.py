"""Scan chains of a netlist, traced and prepared for the flush simulation.

Reads a gate netlist in Verilog (the tile's, or the top's with the tile as a
macro and the tile's netlist beside it) and the kit's Verilog cell models.
Writes into the output folder:

- chains.txt: each chain from scan_in[k] to scan_out[k], its clock, length in
  flops, inversions and end flops, traced through the netlist;
- unscanned.txt: every flop that no chain holds, with its reason;
- flush.hex, expect.hex, known.hex, flush.svh: the shift stimulus and the
  expected scan outputs for tb/scan_flush_tb.sv.

It fails on an open or forked chain, a chain that ends on another port or on a
synchroniser's first stage, a chain over 2,000 flops or across two clocks, and
an unscanned flop without a known reason.

    python3 scripts/scan_flush.py trace --netlist N.v [--macro cpr_tile=T.v] --out DIR
    python3 scripts/scan_flush.py cells --out cells.v --netlist N.v [N2.v ..] [--flop-delay NS]
    python3 scripts/scan_flush.py damage --netlist N.v --chain K --position P --out BAD.v

The cells command writes the simulation models: the kit's models renamed for
each threshold flavour, with timing checks and specify blocks taken out and a
delay on every flop output (below; 1 ns unless --flop-delay gives another),
plus empty modules for the physical-only cells. The damage command writes a
copy of a netlist in which flop P of chain K takes its scan input from flop
P-2, so that flop P-1 drops out of the chain.
"""

import argparse
import glob
import os
import random
import re
import sys

KIT_MODELS = os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FLAVOURS = ("R", "L", "SL")
CHAIN_LIMIT = 2000
# Shift cycles past the longest chain, so that every chain shows this many known bits
TAIL_CYCLES = 96
PATTERN_SEED = 20261219
PROBLEMS_SHOWN = 20

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")

# Flops that may stay off the chains, by instance name, with the reason
UNSCANNED_REASONS = [
    (re.compile(r"(^|\.)spare_\d+_dffhqnx1_\d+$"),
     "spare flop for a metal-only change: D and clock tied low, output open; it holds no state of the design"),
    (re.compile(r"(^|\.)u_sync_\w+\.first_stage"),
     "synchroniser first stage (cpr_sync2): a scan mux would put logic in front of it"),
    (re.compile(r"(^|\.)u_sync_\w+\.second_stage"),
     "synchroniser second stage (cpr_sync2): the synchronisers' flops stay plain"),
    (re.compile(r"(^|\.)u_rst_sync_\w+\.release_stages"),
     "reset synchroniser stage with an asynchronous reset: the kit has no scan flop with one"),
    (re.compile(r"(^|\.)u_rst_sync_\w+\.rst"),
     "reset flop of cpr_rst_sync: it gives the domain's reset; test_mode feeds it from the reset port"),
]
SYNCHRONISER_FIRST_STAGE = re.compile(r"(^|\.)u_sync_\w+\.first_stage|(^|\.)u_rst_sync_\w+\.release_stages(\[0\]|_0_)")


class NetlistError(Exception):
    pass


# VERILOG READING
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<space>\s+)
  | (?P<mark>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)


def tokens(text):
    out = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise NetlistError(f"unexpected text {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        out.append((kind, value))
    return out


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in header order
        self.directions = {}       # bit name -> input or output
        self.widths = {}           # port or wire name -> (msb, lsb)
        self.instances = {}        # name -> (master, {pin bit: net bit})
        self.aliases = []          # (net, net) pairs from assign


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, value=None):
        kind, got = self.peek()
        if got is None:
            raise NetlistError("the netlist ends early")
        if value is not None and got != value:
            raise NetlistError(f"expected {value!r}, found {got!r} near token {self.at}")
        self.at += 1
        return got

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[1] is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if width:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                for bit in bits(name, width):
                    module.directions[bit] = kind
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"unexpected {word!r} in a declaration of {module.name}")

    def instance(self, module, master):
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on {master} are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            nets = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            pins[pin] = nets
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    def expression(self, module):
        """Net bits of an expression, most significant first."""
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            out = []
            while self.peek()[1] != "}":
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                out.extend(self.expression(module))
            self.take("}")
            return out
        if kind == "number":
            self.take()
            value = word.split("'")[-1].lower()
            size = int(word.split("'")[0]) if "'" in word and word.split("'")[0] else 32
            digits = value[1:]
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0] if value[0] != "s" else value[1]]
            number = int(digits.replace("_", ""), base) if "x" not in digits and "z" not in digits else 0
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(size))]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return bits(name, module.widths.get(name))


def bits(name, width):
    if not width:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_netlist(path, top=None):
    with open(path) as handle:
        modules = Parser(handle.read()).modules()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    if top is None:
        instantiated = {m for module in modules.values() for m, _ in module.instances.values()}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot tell the top among {tops}")
        top = tops[0]
    return modules[top], modules


# CELL MODELS
def kit_models():
    """Module and primitive texts of the kit's models, by name, with the pins of each module."""
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no kit models in {KIT_MODELS}")
    modules, primitives = {}, {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group())
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group())
    return modules, primitives


def model_pins(text):
    pins = {}
    for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        for name in names.split(","):
            pins[name.strip()] = kind
    return pins


def simulation_model(text, flop_delay):
    # The kit's models sample through delayed_* nets that only their timing checks drive,
    # so without the specify block each is tied to its pin.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    pins = model_pins(text)
    delayed = []
    for names in re.findall(r"^\s*wire (delayed_[^;]*);", text, re.M):
        delayed.extend(n.strip()[8:] for n in names.split(",") if n.strip()[8:] in pins)
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    text = text.replace("\n\t// Function\n", "\n" + ties + "\n\t// Function\n", 1)
    # Zero-delay clock trees race their own flops: each flop output moves a little after the edge.
    # The delay must stay below the clock period, or every flop adds a cycle.
    text = re.sub(r"\b(altos_dff(?:_r|_s|_sr_0|_sr_1)?)\s+\(", rf"\1 #{flop_delay:g} (", text)
    return text


def cell_directions():
    modules, _ = kit_models()
    directions = {}
    for base, text in modules.items():
        for flavour in KIT_FLAVOURS:
            directions[f"{base}_ASAP7_75t_{flavour}"] = model_pins(text)
    return directions


def write_cells(out_path, netlists, flop_delay=1.0):
    modules, primitives = kit_models()
    used = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", line)
                if found:
                    used.add(found.group(1))
    missing = []
    lines = ["// Generated by scripts/scan_flush.py from the kit's cell models; not for editing.",
             "`timescale 1ns/10ps"]
    lines.extend(primitives.values())
    for base, text in sorted(modules.items()):
        model = simulation_model(text, flop_delay)
        for flavour in KIT_FLAVOURS:
            lines.append(model.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1))
    known = {f"{base}_ASAP7_75t_{flavour}" for base in modules for flavour in KIT_FLAVOURS}
    for cell in sorted(used - known):
        if PHYSICAL.match(cell):
            lines.append(f"module {cell};\nendmodule")
        else:
            missing.append(cell)
    if missing:
        raise NetlistError(f"no model for the cells {missing}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_flush: {len(used)} cells in use, models written to {out_path}")


# CONNECTIVITY
class Design:
    """One level's connectivity: which instance pins each net bit reaches."""

    def __init__(self, module, directions, macros):
        self.module = module
        self.directions = directions      # master -> {pin: input|output}
        self.macros = macros              # master -> traced macro
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.canonical = find
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in module.instances.items():
            if PHYSICAL.match(master):
                continue
            pin_directions = self.pin_directions(master)
            for pin, nets in pins.items():
                for pin_bit, net in self.pin_bits(master, pin, nets):
                    direction = pin_directions.get(pin_bit)
                    if direction is None:
                        raise NetlistError(f"{name} ({master}) has no pin {pin_bit}")
                    net = find(net)
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for port, direction in module.directions.items():
            net = find(port)
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads.setdefault(net, []).append((None, port))

    def pin_directions(self, master):
        if master in self.directions:
            return self.directions[master]
        if master in self.macros:
            return self.macros[master].module.directions
        raise NetlistError(f"no model or netlist for the cell {master}")

    def pin_bits(self, master, pin, nets):
        if master in self.macros:
            width = self.macros[master].module.widths.get(pin)
            names = bits(pin, width)
            if len(names) != len(nets):
                raise NetlistError(f"pin {pin} of {master} has {len(names)} bits, {len(nets)} connected")
            return zip(names, nets)
        if len(nets) != 1:
            raise NetlistError(f"pin {pin} of {master} has {len(nets)} nets")
        return [(pin, nets[0])]

    def net_of(self, instance, pin):
        master, pins = self.module.instances[instance]
        for pin_bit, net in self.pin_bits(master, pin.split("[")[0], pins.get(pin.split("[")[0], [])):
            if pin_bit == pin:
                return self.canonical(net)
        raise NetlistError(f"{instance} has no connection on {pin}")

    def master(self, instance):
        return self.module.instances[instance][0]

    def reach(self, net):
        """Chain ends that a net reaches through buffers and inverters, each with its inversion."""
        found, seen, todo = [], set(), [(self.canonical(net), 0)]
        while todo:
            net, inverted = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif master in self.macros and pin.startswith("scan_in["):
                    found.append(("macro", (instance, pin), inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    step = 1 if INVERTER.match(master) else 0
                    todo.append((self.net_of(instance, "Y"), inverted ^ step))
        return found

    def clock_root(self, net, cache):
        """Input port behind a clock net, through clock gates, buffers and inverters."""
        net = self.canonical(net)
        path = []
        while net not in cache:
            path.append(net)
            if len(path) > 64:
                raise NetlistError(f"clock of net {net} is deeper than 64 cells")
            driver = self.driver.get(net)
            if driver is None:
                cache[net] = "undriven"
                break
            instance, pin = driver
            if instance is None:
                cache[net] = pin
                break
            master = self.master(instance)
            if CLOCK_GATE.match(master):
                net = self.net_of(instance, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.net_of(instance, "A")
            else:
                cache[net] = f"{instance} ({master})"
                break
        for step in path:
            cache[step] = cache[net]
        return cache[net]


# TRACING
class Traced:
    def __init__(self, module, chains, flops, unscanned, clocks):
        self.module = module
        self.chains = chains            # port index -> chain record
        self.flops = flops              # every sequential instance
        self.unscanned = unscanned      # instance -> (master, reason or None)
        self.clocks = clocks            # scan flop -> clock port


def sequential_masters(directions):
    return {m for m in directions if re.match(r"^(DFF|SDF|DHL|DLL|DFFASR)", m)}


def trace(module, directions, macros):
    design = Design(module, directions, macros)
    sequential = sequential_masters(directions)
    chain_ports = sorted(int(p[8:-1]) for p in module.directions if re.match(r"^scan_in\[\d+\]$", p))
    if not chain_ports:
        raise NetlistError(f"{module.name} has no scan_in port")
    clock_cache, chains, on_chain, problems = {}, {}, {}, []
    for k in chain_ports:
        elements, inversions, flops = [], 0, 0
        net = design.canonical(f"scan_in[{k}]")
        end = None
        for _ in range(100000):
            reached = design.reach(net)
            if len(reached) != 1:
                names = [r[1] for r in reached]
                problems.append(f"chain {k}: after {flops} flops the link reaches {len(reached)} ends {names[:4]}")
                break
            kind, what, inverted = reached[0]
            inversions += inverted
            if kind == "port":
                end = what
                break
            if kind == "flop":
                if what in on_chain:
                    problems.append(f"chain {k}: {what} is already on chain {on_chain[what]}")
                    break
                on_chain[what] = k
                elements.append(("flop", what))
                flops += 1
                inversions += 1
                net = design.net_of(what, "QN")
            else:
                instance, pin = what
                sub = macros[design.master(instance)].chains[int(pin[8:-1])]
                elements.append(("macro", instance, pin, sub))
                flops += sub["length"]
                inversions += sub["inversions"]
                net = design.net_of(instance, "scan_out" + pin[7:])
        if end is None:
            chains[k] = {"length": flops, "inversions": inversions, "end": None, "elements": elements}
            continue
        if end != f"scan_out[{k}]":
            problems.append(f"chain {k}: scan_in[{k}] arrives at {end}")
        clock_set = set()
        for element in elements:
            if element[0] == "flop":
                clock = design.clock_root(design.net_of(element[1], "CLK"), clock_cache)
            else:
                clock = design.clock_root(design.net_of(element[1], "clk"), clock_cache)
            clock_set.add(clock)
        chains[k] = {"length": flops, "inversions": inversions, "end": end, "elements": elements,
                     "clock": "/".join(sorted(clock_set)) if clock_set else "none"}
        if len(clock_set) > 1:
            problems.append(f"chain {k}: flops on several clocks {sorted(clock_set)}")
        if flops > CHAIN_LIMIT:
            problems.append(f"chain {k}: {flops} flops, over {CHAIN_LIMIT}")
        if flops == 0:
            problems.append(f"chain {k}: no flop")
        last = last_flop(chains[k])
        if last and SYNCHRONISER_FIRST_STAGE.search(last):
            problems.append(f"chain {k}: ends on the synchroniser first stage {last}")

    flops = {name for name, (master, _) in module.instances.items() if master in sequential}
    unscanned = {}
    for name in sorted(flops - set(on_chain)):
        master = module.instances[name][0]
        reason = next((text for pattern, text in UNSCANNED_REASONS if pattern.search(name)), None)
        unscanned[name] = (master, reason)
        if SCAN_FLOP.match(master):
            problems.append(f"{name} is a scan flop on no chain")
        elif reason is None:
            problems.append(f"{name} ({master}) is on no chain, for no known reason")
    return Traced(module, chains, flops, unscanned, clock_cache), problems


def last_flop(chain):
    for element in reversed(chain["elements"]):
        if element[0] == "flop":
            return element[1]
        return last_flop(element[3])
    return None


# OUTPUTS
def write_reports(traced, out_dir, level):
    with open(os.path.join(out_dir, "chains.txt"), "w") as handle:
        handle.write(f"{level}: {len(traced.chains)} chains, {len(traced.flops)} flops, "
                     f"{len(traced.unscanned)} unscanned\n")
        handle.write("chain length inversions clock end first last\n")
        for k, chain in sorted(traced.chains.items()):
            elements = chain["elements"]
            first = "-"
            if elements:
                first = elements[0][1] if elements[0][0] == "flop" else f"{elements[0][1]}.{elements[0][2]}"
            handle.write(f"{k} {chain['length']} {chain['inversions']} {chain.get('clock', '-')} "
                         f"{chain['end']} {first} {last_flop(chain) or '-'}\n")
        for k, chain in sorted(traced.chains.items()):
            handle.write(f"\nchain {k}\n")
            for element in chain["elements"]:
                if element[0] == "flop":
                    handle.write(f"  {element[1]}\n")
                else:
                    handle.write(f"  {element[1]}.{element[2]} ({element[3]['length']} flops)\n")
    with open(os.path.join(out_dir, "unscanned.txt"), "w") as handle:
        for name, (master, reason) in sorted(traced.unscanned.items()):
            handle.write(f"{name} {master} : {reason or 'NO REASON'}\n")


def write_patterns(traced, out_dir):
    """Stimulus and expected outputs, one word a shift cycle, bit k for chain k."""
    count = max(traced.chains) + 1
    cycles = max(chain["length"] for chain in traced.chains.values()) + TAIL_CYCLES
    draw = random.Random(PATTERN_SEED)
    stimulus = [[draw.getrandbits(1) for _ in range(cycles)] for _ in range(count)]
    expect = [[0] * cycles for _ in range(count)]
    known = [[0] * cycles for _ in range(count)]
    for k, chain in traced.chains.items():
        length, inverted = chain["length"], chain["inversions"] & 1
        # Input i enters at edge i+1; after edge i+1 the last flop holds input i+1-length.
        for i in range(length - 1, cycles):
            expect[k][i] = stimulus[k][i + 1 - length] ^ inverted
            known[k][i] = 1

    def word_file(name, table):
        digits = (count + 3) // 4
        with open(os.path.join(out_dir, name), "w") as handle:
            for i in range(cycles):
                word = sum(table[k][i] << k for k in range(count))
                handle.write(f"{word:0{digits}x}\n")

    word_file("flush.hex", stimulus)
    word_file("expect.hex", expect)
    word_file("known.hex", known)
    with open(os.path.join(out_dir, "flush.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py; not for editing.\n")
        handle.write(f"`define FLUSH_CHAINS {count}\n`define FLUSH_CYCLES {cycles}\n")
        lengths = ", ".join(str(traced.chains[k]["length"]) for k in reversed(range(count)))
        handle.write(f"`define FLUSH_LENGTHS '{{{lengths}}}\n")
    return count, cycles


# DAMAGE
def damage(path, chain_index, position, out_path, directions, macros):
    module, _ = read_netlist(path)
    traced, problems = trace(module, directions, macros)
    if problems:
        raise NetlistError(f"the netlist to damage has faults already: {problems[:3]}")
    flops = [e[1] for e in traced.chains[chain_index]["elements"] if e[0] == "flop"]
    if not 2 <= position < len(flops):
        raise NetlistError(f"chain {chain_index} has {len(flops)} flops of its own")
    design = Design(module, directions, macros)
    source = design.net_of(flops[position - 2], "QN")
    target = flops[position]
    with open(path) as handle:
        text = handle.read()
    escaped = re.escape(target if re.match(r"^[A-Za-z_][\w$]*$", target) else "\\" + target + " ")
    found = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
    if not found:
        raise NetlistError(f"{target} not found in the text")
    body = found.group(1)
    net_text = source if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", source) else "\\" + source + " "
    new_body, changed = re.subn(r"\.SI\((.*?)\)", lambda _: f".SI({net_text})", body, count=1)
    if changed != 1:
        raise NetlistError(f"{target} has no SI connection in the text")
    with open(out_path, "w") as handle:
        handle.write(text[:found.start(1)] + new_body + text[found.end(1):])
    print(f"scan_flush: {out_path}: {target} (flop {position} of chain {chain_index}) takes SI from "
          f"{flops[position - 2]}, so {flops[position - 1]} drops out")


# COMMANDS
def load_macros(specs, directions):
    macros = {}
    for spec in specs or []:
        name, path = spec.split("=", 1)
        module, _ = read_netlist(path, name)
        traced, problems = trace(module, directions, {})
        if problems:
            raise NetlistError(f"macro {name} ({path}): " + "; ".join(problems[:5]))
        for chain in traced.chains.values():
            chain["clock"] = "clk"
        macros[name] = traced
        print(f"scan_flush: macro {name}: chains " +
              ", ".join(f"{k}: {c['length']}" for k, c in sorted(traced.chains.items())))
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p_trace = sub.add_parser("trace")
    p_trace.add_argument("--netlist", required=True)
    p_trace.add_argument("--macro", action="append", help="NAME=NETLIST of a macro's own netlist")
    p_trace.add_argument("--out", required=True)
    p_cells = sub.add_parser("cells")
    p_cells.add_argument("--netlist", nargs="+", required=True)
    p_cells.add_argument("--out", required=True)
    p_cells.add_argument("--flop-delay", type=float, default=1.0,
                         help="flop output delay in ns, at least the models' 10 ps precision")
    p_damage = sub.add_parser("damage")
    p_damage.add_argument("--netlist", required=True)
    p_damage.add_argument("--macro", action="append")
    p_damage.add_argument("--chain", type=int, required=True)
    p_damage.add_argument("--position", type=int, required=True)
    p_damage.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "cells":
            if args.flop_delay < 0.01:
                raise NetlistError(f"a flop delay of {args.flop_delay} ns is under the models' 10 ps precision")
            write_cells(args.out, args.netlist, args.flop_delay)
            return 0
        directions = cell_directions()
        macros = load_macros(args.macro, directions)
        if args.command == "damage":
            damage(args.netlist, args.chain, args.position, args.out, directions, macros)
            return 0
        module, _ = read_netlist(args.netlist)
        traced, problems = trace(module, directions, macros)
        os.makedirs(args.out, exist_ok=True)
        write_reports(traced, args.out, module.name)
        count, cycles = write_patterns(traced, args.out)
    except (NetlistError, OSError) as error:
        print(f"scan_flush: FAIL: {error}", file=sys.stderr)
        return 1

    for k, chain in sorted(traced.chains.items()):
        print(f"scan_flush: chain {k}: {chain['length']} flops, {chain['inversions']} inversions, "
              f"clock {chain.get('clock', '-')}, ends at {chain['end']}")
    reasons = {}
    for name, (master, reason) in traced.unscanned.items():
        reasons[reason] = reasons.get(reason, 0) + 1
    print(f"scan_flush: {len(traced.flops)} flops, {len(traced.flops) - len(traced.unscanned)} on "
          f"{count} chains, {len(traced.unscanned)} unscanned; {cycles} shift cycles")
    for reason, number in sorted(reasons.items(), key=lambda item: str(item[0])):
        print(f"scan_flush:   {number} unscanned: {reason or 'NO REASON'}")
    for problem in problems[:PROBLEMS_SHOWN]:
        print(f"scan_flush: FAIL: {problem}")
    if len(problems) > PROBLEMS_SHOWN:
        print(f"scan_flush: FAIL: {len(problems) - PROBLEMS_SHOWN} more faults, unscanned.txt lists the flops")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
