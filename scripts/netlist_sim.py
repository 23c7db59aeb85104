"""Reads a flat gate netlist of the top and evaluates its logic on random patterns.

Reads the ASAP7 Liberty files of one corner (every cell's pins, directions and functions)
and a Verilog netlist as gatesyn and laypnr write it (one module, instances of library
cells and of the hardened tile, no assign statements). Used by scripts/eco_compare.py and
scripts/eco_map.py; it writes nothing itself.

The logic is cut at every register, clock gate and tile instance: a register's output, a
tile's output pin and each input port take a random value that depends only on their name,
so two netlists of the same design see the same values at the same cut points. Every net
then gets a signature, its value on each pattern, and two cones with the same cut points
and different signatures compute different functions. Equal signatures are evidence, not
a proof.
"""

import gzip
import hashlib
import re

import numpy as np

ASAP7_LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
# The Liberty files of the top's cells at one corner, as flow/top/libraries.tcl reads them.
LIB_FILES = [
    "asap7sc7p5t_SEQ_{vt}_{c}_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_{vt}_{c}_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_{c}_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_{vt}_{c}_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_{c}_nldm_211120.lib.gz",
]


def library_files(lib_dir=ASAP7_LIB_DIR, corner="SS"):
    return [f"{lib_dir}/{name.format(vt=vt, c=corner)}" for vt in ("LVT", "SLVT") for name in LIB_FILES]


class Cell:
    """One library cell: input and output pins, output functions, and whether it stores."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def _blocks(text, start):
    """Yields (head, body) of each brace block directly inside text[start:]."""
    depth = 0
    head_start = start
    body_start = None
    head = None
    i = start
    n = len(text)
    while i < n:
        ch = text[i]
        if ch == '"':
            i = text.index('"', i + 1)
        elif ch == "{":
            if depth == 0:
                head = text[head_start:i]
                body_start = i + 1
            depth += 1
        elif ch == "}":
            depth -= 1
            if depth == 0:
                yield head.strip(), text[body_start:i]
                head_start = i + 1
            elif depth < 0:
                return
        elif ch == ";" and depth == 0:
            head_start = i + 1
        i += 1


def read_liberty(paths):
    """Returns {cell name: Cell} for every cell of the files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        library = next(_blocks(text, 0))[1]
        for head, body in _blocks(library, 0):
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", head)
            if not match:
                continue
            cell = Cell(match.group(1))
            for sub_head, sub_body in _blocks(body, 0):
                if re.match(r"(ff|latch|statetable|clock_gating)", sub_head):
                    cell.sequential = True
                pin = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", sub_head)
                if not pin:
                    continue
                direction = re.search(r"direction\s*:\s*(\w+)", sub_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", sub_body)
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            if "clock_gating_integrated_cell" in body:
                cell.sequential = True
            cells[cell.name] = cell
    return cells


def compile_function(function):
    """Liberty function text to a Python expression over pin names (numpy words)."""
    expr = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expr = re.sub(r"\b1\b", "ONES", expr)
    expr = re.sub(r"\b0\b", "ZEROS", expr)
    # juxtaposed operands mean AND in Liberty
    expr = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expr)
    return compile(expr.strip(), function, "eval")


# NETLIST

_ID = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def _split_top_level(text, sep=","):
    parts, depth, start = [], 0, 0
    for i, ch in enumerate(text):
        if ch in "({":
            depth += 1
        elif ch in ")}":
            depth -= 1
        elif ch == sep and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [p.strip() for p in parts if p.strip()]


class Netlist:
    """One flat module: ports, instances and the nets on each instance pin (bit by bit)."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = []  # (cell, name, {pin: [net bits, LSB first]})
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                rest = words[1] if len(words) > 1 else ""
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    names = [n.strip() for n in match.group(3).split(",")]
                else:
                    high = low = None
                    names = [n.strip() for n in rest.split(",")]
                for name in names:
                    name = self._plain(name)
                    if high is not None:
                        self.widths[name] = (high, low)
                    if keyword == "input":
                        self.inputs.append(name)
                    elif keyword == "output":
                        self.outputs.append(name)
                continue
            match = re.match(r"(\S+)\s+(" + _ID + r")\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: statement not understood: {statement[:120]}")
            cell, name, pins_text = match.groups()
            pins = {}
            for connection in _split_top_level(pins_text):
                pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if not pin_match:
                    raise ValueError(f"{path}: connection not understood: {connection[:120]}")
                pins[pin_match.group(1)] = self._bits(pin_match.group(2).strip())
            self.instances.append((cell, self._plain(name), pins))

    @staticmethod
    def _statements(body):
        statement, i = [], 0
        for part in re.split(r"(;)", body):
            if part == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(part)

    @staticmethod
    def _plain(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = 1 if low <= high else -1
            return [f"{name}[{k}]" for k in range(low, high + step, step)]
        return [name]

    def _bits(self, expr):
        """Net bits of a connection, LSB first; constants as '1'b0' and '1'b1'."""
        if expr == "":
            return []
        if expr.startswith("{"):
            bits = []
            for part in reversed(_split_top_level(expr[1:-1])):
                bits.extend(self._bits(part))
            return bits
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expr)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return [f"1'b{(value >> k) & 1}" for k in range(width)]
        if expr.startswith("\\"):
            name = expr[1:].split()[0]
            rest = expr[1 + len(name):].strip()
            if rest:
                return [f"{name}{rest}"]
            return self.port_bits(name)
        match = re.match(r"([\w$]+)\s*\[(\d+)\]$", expr)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        match = re.match(r"([\w$]+)\s*\[(\d+):(\d+)\]$", expr)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = 1 if low <= high else -1
            return [f"{match.group(1)}[{k}]" for k in range(low, high + step, step)]
        return self.port_bits(expr)


def _seed_words(key, words):
    digest = hashlib.sha256(key.encode()).digest()
    rng = np.random.Generator(np.random.PCG64(int.from_bytes(digest[:8], "little")))
    return rng.integers(0, 2**64, size=words, dtype=np.uint64)


class Evaluation:
    """Signatures of every net of one netlist on `words` x 64 random patterns.

    Cut points and their keys: input port bits (in:NAME), register and clock-gate outputs
    (reg:INSTANCE:PIN), outputs of cells without a Liberty view (macro:INSTANCE:PIN:BIT).
    `fixed` pins a key to all zeros or all ones, e.g. {"in:scan_en": 0}.
    """

    def __init__(self, netlist, cells, words=64, fixed=None):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.fixed = fixed or {}
        self.value = {}
        self.driver = {}
        self.loads = {}
        self.cut_key = {}
        zeros = np.zeros(words, dtype=np.uint64)
        ones = ~zeros
        self.constants = {"ZEROS": zeros, "ONES": ones}
        self.value["1'b0"] = zeros
        self.value["1'b1"] = ones
        for port in netlist.inputs:
            for bit in netlist.port_bits(port):
                self._cut(bit, f"in:{bit}")
        pending = []
        for cell_name, inst, pins in netlist.instances:
            cell = cells.get(cell_name)
            for pin, bits in pins.items():
                for k, bit in enumerate(bits):
                    if cell is None or pin in cell.inputs:
                        self.loads.setdefault(bit, []).append((inst, pin, k))
            if cell is None:
                # a macro: its outputs are the pins that no other instance or input drives;
                # the caller names them through macro_outputs
                continue
            if not cell.outputs:
                continue
            for pin in cell.outputs:
                for bit in pins.get(pin, []):
                    self.driver[bit] = (inst, pin)
            if cell.sequential:
                for pin in cell.outputs:
                    for bit in pins.get(pin, []):
                        self._cut(bit, f"reg:{inst}:{pin}")
            else:
                pending.append((cell, inst, pins))
        self.pending = pending

    def _cut(self, bit, key):
        self.cut_key[bit] = key
        if key in self.fixed or key.split("[")[0] in self.fixed:
            level = self.fixed.get(key, self.fixed.get(key.split("[")[0]))
            self.value[bit] = self.constants["ONES" if level else "ZEROS"].copy()
        else:
            self.value[bit] = _seed_words(key, self.words)

    def cut_macro_outputs(self, macro_cell, output_pins):
        for cell_name, inst, pins in self.netlist.instances:
            if cell_name != macro_cell:
                continue
            for pin in output_pins:
                for k, bit in enumerate(pins.get(pin, [])):
                    self.driver[bit] = (inst, pin)
                    self._cut(bit, f"macro:{inst}:{pin}:{k}")
                    self.loads[bit] = [l for l in self.loads.get(bit, []) if l[0] != inst]

    def run(self):
        """Evaluates every combinational cell in an order that follows the nets."""
        compiled = {}
        waiting = {}
        ready = []
        for index, (cell, inst, pins) in enumerate(self.pending):
            needed = [bit for pin in cell.inputs for bit in pins.get(pin, [])]
            missing = {bit for bit in needed if bit not in self.value}
            if missing:
                waiting[index] = missing
            else:
                ready.append(index)
        by_net = {}
        for index, missing in waiting.items():
            for bit in missing:
                by_net.setdefault(bit, []).append(index)
        done = 0
        while ready:
            index = ready.pop()
            cell, inst, pins = self.pending[index]
            env = dict(self.constants)
            for pin in cell.inputs:
                bits = pins.get(pin)
                if not bits:
                    raise ValueError(f"{inst}: input {pin} is not connected")
                env[pin] = self.value[bits[0]]
            for pin, function in cell.outputs.items():
                bits = pins.get(pin, [])
                if not bits or function is None:
                    continue
                key = (cell.name, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                result = eval(compiled[key], {}, env)
                self.value[bits[0]] = result
                for other in by_net.pop(bits[0], []):
                    waiting[other].discard(bits[0])
                    if not waiting[other]:
                        del waiting[other]
                        ready.append(other)
            done += 1
        if waiting:
            example = next(iter(waiting.items()))
            raise ValueError(f"{self.netlist.path}: {len(waiting)} cells never evaluated "
                             f"(a loop or an undriven net), e.g. {self.pending[example[0]][1]} "
                             f"waiting for {sorted(example[1])[:3]}")
        return done

    def signature(self, bit):
        return self.value[bit].tobytes()
