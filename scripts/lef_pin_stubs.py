"""Pin stubs and pin cuts of a hardened block's abstract.

Reads the abstract LEF that the router writes for a routed block, the block's
routed DEF and the technology LEF. Where the block's own wire leaves a pin
inward, the abstract gives the piece of it outside the pin shape (a via
landing or a wire) as an obstruction that abuts the pin. A parent wire that
ends on the pin can then have that obstruction's corners inside its end-of-line
keep-out (LEF58_EOLKEEPOUT), although in the layout the piece and the pin are
one shape of one net. An obstruction that touches a pin shape on its layer and
lies wholly on metal of the pin's own net in the DEF (its routed wires, vias
and pin shapes) is such a stub. The script moves every stub into its pin: the
pin shape is widened over it where the two form one rectangle, or gets a
second rectangle, and the obstruction is deleted. Obstructions with metal of
another net, or space, are kept as they are. Every pin shape written is then
checked to lie on metal of its own net.

The router's abstract has obstructions on metal layers only. Where the block's
router dropped a via onto a pin, the parent's router sees the pin's metal but
not the cut, and can put its own cut on the same pin closer than the cut
layer's spacing. Every cut of the DEF's routed wiring (nets and special nets,
any net) on a cut layer next to a pin's layer, that lies within that cut
layer's spacing of the pin shape (Euclidean, touching included) or of the
block's outline, is therefore given as an obstruction on its cut layer. The
spacing of a cut layer is the largest of its SPACING and the numbers of its
LEF58_SPACINGTABLE in the technology LEF.

Writes the new abstract to --out, with one comment line after the first that
names this script. With --check it writes nothing and lists the pins that
still have a stub and the pin cuts that no obstruction covers; it exits 1 if
there is one. It exits 1 as well on a line of the abstract, DEF or technology
LEF that it cannot read, a pin that the DEF lacks, or a pin shape off its
net's metal.

    python3 scripts/lef_pin_stubs.py --lef build/tile/cpr_tile_abstract.lef --def build/tile/final.def \\
        --tech asap7_tech_1x_201209.lef --out build/tile/views/cpr_tile.lef
    python3 scripts/lef_pin_stubs.py --lef build/tile/views/cpr_tile.lef --def build/tile/final.def \\
        --tech asap7_tech_1x_201209.lef --check
"""

import argparse
import re
import sys


class ReadError(Exception):
    pass


# GEOMETRY
# Boxes are (x0, y0, x1, y1) in database units, x0 < x1 and y0 < y1.

def touches(a, b):
    """Closed boxes meet, at an edge or a corner or overlapping."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def subtract(box, cutter):
    """Parts of box outside cutter, as up to four boxes."""
    if not (box[0] < cutter[2] and cutter[0] < box[2] and box[1] < cutter[3] and cutter[1] < box[3]):
        return [box]
    x0, y0, x1, y1 = box
    parts = []
    if cutter[1] > y0:
        parts.append((x0, y0, x1, cutter[1]))
    if cutter[3] < y1:
        parts.append((x0, cutter[3], x1, y1))
    low, high = max(y0, cutter[1]), min(y1, cutter[3])
    if cutter[0] > x0:
        parts.append((x0, low, cutter[0], high))
    if cutter[2] < x1:
        parts.append((cutter[2], low, x1, high))
    return parts


def covered(box, cover):
    """box lies wholly inside the union of the boxes in cover."""
    left = [box]
    for cutter in cover:
        left = [part for piece in left for part in subtract(piece, cutter)]
        if not left:
            return True
    return False


def union_box(a, b):
    """The union of two boxes, where it is a box itself, else None."""
    if a[0] == b[0] and a[2] == b[2] and a[1] <= b[3] and b[1] <= a[3]:
        return (a[0], min(a[1], b[1]), a[2], max(a[3], b[3]))
    if a[1] == b[1] and a[3] == b[3] and a[0] <= b[2] and b[0] <= a[2]:
        return (min(a[0], b[0]), a[1], max(a[2], b[2]), a[3])
    if covered(b, [a]):
        return a
    return None


def orient(box, name):
    """A box turned by a DEF orientation about its origin."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if name not in turn:
        raise ReadError(f"orientation {name} unknown")
    (ax, ay), (bx, by) = (turn[name](x, y) for x, y in corners)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def shift(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# TECHNOLOGY LEF
# Default wire width of each routing layer, the metal and cuts of each fixed via, the order of
# the routing and cut layers, and the spacing of each cut layer.

def lef_tokens(text):
    text = re.sub(r'"[^"]*"', ' "" ', text, flags=re.S)
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


def cut_spacings(text, scale):
    """Cut layer -> the largest of its SPACING and the numbers of its LEF58_SPACINGTABLE."""
    text = re.sub(r"#[^\n\"]*", " ", text)
    spacings = {}
    for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = found.groups()
        if not re.search(r"\bTYPE\s+CUT\s*;", body):
            continue
        values = [float(v) for v in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r'LEF58_SPACINGTABLE\s+"(.*?)"', body, re.S)
        if table:
            if "SPACINGTABLE" not in table.group(1):
                raise ReadError(f"cut layer {name}: LEF58_SPACINGTABLE unreadable")
            values += [float(v) for v in re.findall(r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])", table.group(1))]
        if not values:
            raise ReadError(f"cut layer {name} has no spacing")
        spacings[name] = round(max(values) * scale)
    return spacings


def read_tech(path, scale):
    text = open(path).read()
    tokens = lef_tokens(text)
    widths = {}
    vias = {}
    order = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("PROPERTYDEFINITIONS", "UNITS"):
            index = tokens.index("END", index) + 2
        elif word in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"):
            name = tokens[index + 1]
            end = index + 2
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            body = tokens[index + 2:end]
            if word == "LAYER":
                statements = [s.split() for s in " ".join(body).split(";")]
                if ["TYPE", "ROUTING"] in statements or ["TYPE", "CUT"] in statements:
                    order.append(name)
                if ["TYPE", "ROUTING"] in statements:
                    sizes = [s[1] for s in statements if len(s) == 2 and s[0] == "WIDTH"]
                    if not sizes:
                        raise ReadError(f"{path}: routing layer {name} has no WIDTH")
                    widths[name] = round(float(sizes[0]) * scale)
            elif word == "VIA":
                shapes = []
                layer = None
                for position, token in enumerate(body):
                    if token == "LAYER":
                        layer = body[position + 1]
                    elif token == "RECT":
                        values = [round(float(v) * scale) for v in body[position + 1:position + 5]]
                        shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))))
                    elif token in ("POLYGON", "VIARULE"):
                        raise ReadError(f"{path}: via {name} is not made of rectangles")
                vias[name] = shapes
            index = end + 2
        elif word == "END":
            index += 2
        else:
            index = tokens.index(";", index) + 1
    if not widths:
        raise ReadError(f"{path}: no routing layer with a WIDTH")
    spacings = cut_spacings(text, scale)
    missing = [name for name in order if name not in widths and name not in spacings]
    if missing:
        raise ReadError(f"{path}: cut layers {missing} unread")
    return widths, vias, order, spacings


# DEF
# Pins with their shapes, and the metal of every net that reaches a pin.

def def_section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    return None if found is None else found.group(1)


def def_vias(body):
    """Vias of the DEF's VIAS section, fixed (RECT) or made by a rule."""
    vias = {}
    for statement in (s.strip() for s in (body or "").split(";")):
        if not statement.startswith("-"):
            continue
        words = statement.replace("(", " ").replace(")", " ").split()
        name = words[1]
        shapes = []
        if "+ VIARULE" in " ".join(words):
            field = {}
            position = 2
            while position < len(words):
                if words[position] == "+":
                    key = words[position + 1]
                    values = []
                    position += 2
                    while position < len(words) and words[position] != "+":
                        values.append(words[position])
                        position += 1
                    field[key] = values
                else:
                    raise ReadError(f"via {name}: cannot read '{words[position]}'")
            if "PATTERN" in field:
                raise ReadError(f"via {name}: a cut PATTERN is not read")
            try:
                cut_x, cut_y = (int(v) for v in field["CUTSIZE"])
                bottom, cut, top = field["LAYERS"]
                space_x, space_y = (int(v) for v in field["CUTSPACING"])
                enc = [int(v) for v in field["ENCLOSURE"]]
                rows, cols = (int(v) for v in field.get("ROWCOL", ["1", "1"]))
                origin = [int(v) for v in field.get("ORIGIN", ["0", "0"])]
                offset = [int(v) for v in field.get("OFFSET", ["0", "0", "0", "0"])]
            except (KeyError, ValueError) as error:
                raise ReadError(f"via {name}: incomplete rule ({error})")
            half_x = (cols * cut_x + (cols - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            array = (-half_x, -half_y, half_x, half_y)
            low = (array[0] - enc[0], array[1] - enc[1], array[2] + enc[0], array[3] + enc[1])
            high = (array[0] - enc[2], array[1] - enc[3], array[2] + enc[2], array[3] + enc[3])
            shapes.append((bottom, tuple(round(v) for v in shift(low, origin[0] + offset[0], origin[1] + offset[1]))))
            shapes.append((top, tuple(round(v) for v in shift(high, origin[0] + offset[2], origin[1] + offset[3]))))
            for row in range(rows):
                for col in range(cols):
                    x0 = array[0] + col * (cut_x + space_x) + origin[0]
                    y0 = array[1] + row * (cut_y + space_y) + origin[1]
                    shapes.append((cut, (round(x0), round(y0), round(x0 + cut_x), round(y0 + cut_y))))
        else:
            for found in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     statement):
                layer = found.group(1)
                x0, y0, x1, y1 = (int(v) for v in found.groups()[1:])
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            if not shapes or "POLYGON" in statement:
                raise ReadError(f"via {name}: only RECT shapes or a VIARULE can be read")
        vias[name] = shapes
    return vias


def def_pins(body):
    """Pin name -> (net, [(layer, box)]) from the PINS section."""
    pins = {}
    for statement in (s.strip() for s in (body or "").split(";")):
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        shapes = []
        for found in re.finditer(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*"
                                 r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = tuple(int(v) for v in found.groups()[1:])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if place is None:
                raise ReadError(f"DEF pin {name} has shapes but no place")
            box = shift(orient(box, place.group(3)), int(place.group(1)), int(place.group(2)))
            shapes.append((found.group(1), box))
        if "POLYGON" in statement or "+ VIA" in statement:
            raise ReadError(f"DEF pin {name}: only LAYER rectangles can be read")
        pins[name] = (net.group(1) if net else None, shapes)
    return pins


def wiring_shapes(net, text, widths, ndr_widths, vias, special):
    """Boxes of one net's routed wiring, from the words after + ROUTED (and NEW)."""
    shapes = []
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    position = 0
    layer = width = None
    point = None
    extension = 0

    def read_point():
        nonlocal position
        if words[position] != "(":
            raise ReadError(f"net {net}: expected a point at '{words[position]}'")
        close = words.index(")", position)
        values = words[position + 1:close]
        position = close + 1
        return values

    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "+"):
            if word == "+" and words[position + 1] not in ("ROUTED", "FIXED", "COVER", "SHAPE"):
                raise ReadError(f"net {net}: cannot read '+ {words[position + 1]}' in its wiring")
            if word == "+" and words[position + 1] == "SHAPE":
                position += 3
                continue
            position += 1 if word != "+" else 2
            layer = words[position]
            position += 1
            taper = False
            if special:
                width = int(words[position])
                position += 1
                extension = 0
            while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[position] == "TAPER":
                    taper = True
                    position += 1
                else:
                    position += 2
            if not special:
                if layer not in widths:
                    raise ReadError(f"net {net}: layer {layer} has no width")
                width = widths[layer] if taper or layer not in ndr_widths else ndr_widths[layer]
                extension = width // 2
            point = None
            continue
        if word == "(":
            values = read_point()
            if len(values) not in (2, 3):
                raise ReadError(f"net {net}: point {values} unreadable")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            ext = extension if len(values) == 2 else int(values[2])
            if point is not None and (x, y) != point[:2]:
                # Each end reaches past its point by its own extension.
                (low_x, low_y, low_ext), (high_x, high_y, high_ext) = sorted([point, (x, y, ext)])
                half = width // 2
                if low_x == high_x:
                    box = (low_x - half, low_y - low_ext, low_x + half, high_y + high_ext)
                elif low_y == high_y:
                    box = (low_x - low_ext, low_y - half, high_x + high_ext, low_y + half)
                else:
                    raise ReadError(f"net {net}: diagonal wire")
                shapes.append((layer, box))
            point = (x, y, ext)
            continue
        if word == "RECT":
            position += 1
            values = [int(v) for v in read_point()]
            if len(values) != 4 or point is None:
                raise ReadError(f"net {net}: RECT unreadable")
            box = (point[0] + min(values[0], values[2]), point[1] + min(values[1], values[3]),
                   point[0] + max(values[0], values[2]), point[1] + max(values[1], values[3]))
            shapes.append((layer, box))
            continue
        if word == "VIRTUAL":
            position += 1
            values = read_point()
            point = (int(values[0]), int(values[1]), extension)
            continue
        if word == "MASK":
            position += 2
            continue
        if word in vias:
            if point is None:
                raise ReadError(f"net {net}: via {word} without a point")
            position += 1
            turn = "N"
            if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                turn = words[position]
                position += 1
            for via_layer, box in vias[word]:
                shapes.append((via_layer, shift(orient(box, turn), point[0], point[1])))
            continue
        raise ReadError(f"net {net}: cannot read '{word}' in its wiring")
    return shapes


def def_nets(text, section, wanted, cut_layers, widths, ndr, vias, special):
    """Net name -> [(layer, box)]: every shape of the nets in wanted, and the shapes on
    cut_layers of every other net."""
    metal = {}
    for statement in (s.strip() for s in (def_section(text, section) or "").split(";")):
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        if name not in wanted and not cut_layers:
            continue
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
        ndr_widths = {}
        if rule:
            if rule.group(1) not in ndr:
                raise ReadError(f"net {name}: rule {rule.group(1)} unknown")
            ndr_widths = ndr[rule.group(1)]
        routed = re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", statement)
        shapes = []
        if routed:
            wiring = statement[routed.start():]
            # Properties after the wiring end it.
            wiring = re.split(r"\+\s+(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|ORIGINAL|PATTERN|ESTCAP|"
                              r"FIXEDBUMP|FREQUENCY|VOLTAGE|SHIELDNET|SUBNET)\b", wiring)[0]
            shapes = wiring_shapes(name, wiring, widths, ndr_widths, vias, special)
            if name not in wanted:
                shapes = [shape for shape in shapes if shape[0] in cut_layers]
        metal.setdefault(name, []).extend(shapes)
    return metal


def read_def(path, tech_widths, tech_vias, pin_names, cut_layers):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        raise ReadError(f"{path} has no UNITS")
    vias = dict(tech_vias)
    vias.update(def_vias(def_section(text, "VIAS")))
    ndr = {}
    for found in re.finditer(r"^\s*-\s+(\S+)(.*?);", def_section(text, "NONDEFAULTRULES") or "", re.S | re.M):
        ndr[found.group(1)] = {layer: int(width) for layer, width in
                               re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", found.group(2))}
    pins = def_pins(def_section(text, "PINS"))
    missing = sorted(set(pin_names) - set(pins))
    if missing:
        raise ReadError(f"{path} lacks the pins {missing[:8]}")
    wanted = {pins[name][0] for name in pin_names}
    metal = def_nets(text, "NETS", wanted, cut_layers, tech_widths, ndr, vias, special=False)
    for name, shapes in def_nets(text, "SPECIALNETS", wanted, cut_layers, tech_widths, ndr, vias,
                                 special=True).items():
        metal.setdefault(name, []).extend(shapes)
    for name in pin_names:
        net, shapes = pins[name]
        metal.setdefault(net, []).extend(shapes)
    return int(units.group(1)), pins, metal


# ABSTRACT LEF
# The text is kept line by line, so that the new file differs only where shapes moved.

def read_abstract(path, scale):
    lines = open(path).read().split("\n")
    pins = {}      # name -> [(layer, box, line index)]
    obstructions = []   # (layer, box, line index)
    section = pin = layer = None
    macros = 0
    for index, raw in enumerate(lines):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macros += 1
            if macros > 1:
                raise ReadError(f"{path}: more than one MACRO")
        elif key == "PIN":
            section, pin, layer = "pin", words[1], None
            pins[pin] = []
        elif key == "OBS":
            section, layer = "obs", None
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            if len(words) != 5 or layer is None:
                raise ReadError(f"{path}:{index + 1}: cannot read '{raw.strip()}'")
            values = [round(float(v) * scale) for v in words[1:5]]
            box = (min(values[0], values[2]), min(values[1], values[3]),
                   max(values[0], values[2]), max(values[1], values[3]))
            if section == "pin":
                pins[pin].append((layer, box, index))
            else:
                obstructions.append((layer, box, index))
        elif key in ("POLYGON", "PATH", "VIA", "ITERATE") and section in ("pin", "obs"):
            raise ReadError(f"{path}:{index + 1}: {key} shapes are not read")
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
    if macros != 1:
        raise ReadError(f"{path}: no MACRO")
    return lines, pins, obstructions


def read_outline(lines, scale):
    """The macro's outline, from its SIZE; a shifted ORIGIN is not read."""
    size = origin = None
    for raw in lines:
        words = raw.replace(";", " ").split()
        if words[:1] == ["SIZE"] and len(words) == 4 and words[2] == "BY":
            size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif words[:1] == ["ORIGIN"]:
            origin = words[1:]
    if size is None:
        raise ReadError("the abstract has no SIZE")
    if origin is not None and [float(v) for v in origin] != [0.0, 0.0]:
        raise ReadError(f"the abstract's ORIGIN {origin} is not read")
    return (0, 0, size[0], size[1])


def find_stubs(pins, obstructions, def_pin_table, metal):
    """Stubs as (pin, layer, pin box, obstruction box, obstruction line), growing each pin
    by the stubs found, until no obstruction that touches a pin is its own net's metal."""
    taken = set()
    grown = {name: [(layer, box) for layer, box, _ in shapes] for name, shapes in pins.items()}
    stubs = []
    found = True
    while found:
        found = False
        for name in sorted(pins):
            net = def_pin_table[name][0]
            own = {}
            for layer, box in metal.get(net, []):
                own.setdefault(layer, []).append(box)
            for layer, pin_box in list(grown[name]):
                for obs_layer, obs_box, line in obstructions:
                    if line in taken or obs_layer != layer or not touches(pin_box, obs_box):
                        continue
                    # One that only repeats the pin's shape adds no metal, and is left.
                    pin_shapes = [box for shape_layer, box in grown[name] if shape_layer == layer]
                    if covered(obs_box, own.get(layer, [])) and not covered(obs_box, pin_shapes):
                        stubs.append((name, layer, pin_box, obs_box, line))
                        grown[name].append((layer, obs_box))
                        taken.add(line)
                        found = True
    return stubs


# PIN CUTS
# Cuts of the block's own wiring that a parent's cut on a pin must keep its spacing from.

GRID = 1000     # bucket of the shape index, in database units


def buckets(box, margin):
    for x in range((box[0] - margin) // GRID, (box[2] + margin) // GRID + 1):
        for y in range((box[1] - margin) // GRID, (box[3] + margin) // GRID + 1):
            yield x, y


def index_boxes(shapes):
    """(layer, bucket) -> boxes, for (layer, box) pairs."""
    index = {}
    for layer, box in shapes:
        for key in buckets(box, 0):
            index.setdefault((layer, key), []).append(box)
    return index


def box_distance(a, b):
    """Euclidean distance between two boxes, 0 where they touch or overlap."""
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return (dx * dx + dy * dy) ** 0.5


def neighbour_cuts(layers, order, spacings):
    """Pin layer -> the cut layers just below and above it in the technology."""
    near = {}
    for layer in layers:
        if layer not in order:
            raise ReadError(f"pin layer {layer} is not a layer of the technology LEF")
        at = order.index(layer)
        near[layer] = [order[i] for i in (at - 1, at + 1) if 0 <= i < len(order) and order[i] in spacings]
    return near


def pin_cuts(pin_shapes, cuts, near, spacings, outline):
    """Cuts within their layer's spacing of a pin shape on the next metal layer, or of the
    outline, as (cut layer, box, pin name or 'outline'), each cut once.
    pin_shapes: [(pin, layer, box)]; cuts: [(layer, box)] of the whole block."""
    index = index_boxes(set(cuts))
    found = {}
    for name, layer, pin_box in pin_shapes:
        for cut_layer in near[layer]:
            space = spacings[cut_layer]
            for key in buckets(pin_box, space):
                for box in index.get((cut_layer, key), []):
                    if (cut_layer, box) not in found and box_distance(box, pin_box) < space:
                        found[(cut_layer, box)] = name
    for cut_layer in sorted({layer for layers in near.values() for layer in layers}):
        space = spacings[cut_layer]
        for layer, box in set(cuts):
            inside = min(box[0] - outline[0], box[1] - outline[1], outline[2] - box[2], outline[3] - box[3])
            if layer == cut_layer and inside < space:
                found.setdefault((cut_layer, box), "outline")
    return sorted((layer, box, name) for (layer, box), name in found.items())


def uncovered_cuts(needed, obstructions):
    """The needed cuts that no obstruction on their cut layer covers."""
    index = index_boxes((layer, box) for layer, box, _ in obstructions)
    left = []
    for layer, box, name in needed:
        cover = {obs for key in buckets(box, 0) for obs in index.get((layer, key), [])}
        if not covered(box, list(cover)):
            left.append((layer, box, name))
    return left


def report_cuts(cuts, scale, word):
    """One line for each pin and cut layer, with up to four cut centres."""
    groups = {}
    for layer, box, name in cuts:
        groups.setdefault((name, layer), []).append(box)
    for (name, layer), boxes in sorted(groups.items()):
        centres = [f"({microns((b[0] + b[2]) / 2, scale)}, {microns((b[1] + b[3]) / 2, scale)})" for b in boxes]
        more = f" and {len(centres) - 4} more" if len(centres) > 4 else ""
        print(f"cut  {name}  {layer}  {len(boxes)} {word}: {' '.join(centres[:4])}{more}")


def add_cut_obstructions(text, cuts, scale):
    """The abstract's text with each cut as an obstruction on its cut layer, at the end of OBS."""
    lines = text.split("\n")
    end = None
    in_obs = False
    for position, raw in enumerate(lines):
        words = raw.split()
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            end = position
            break
    block = []
    for layer in sorted({layer for layer, _, _ in cuts}):
        block.append(f"    LAYER {layer} ;")
        block += [f"     RECT  {' '.join(microns(v, scale) for v in box)} ;"
                  for cut_layer, box, _ in cuts if cut_layer == layer]
    if end is None:
        macro_end = max(position for position, raw in enumerate(lines) if raw.startswith("END ")
                        and raw.split()[1] not in ("LIBRARY",))
        lines[macro_end:macro_end] = ["  OBS"] + block + ["  END"]
    else:
        lines[end:end] = block
    return "\n".join(lines)


def microns(value, scale):
    text = f"{value / scale:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect_line(template, box, scale):
    indent = template[:len(template) - len(template.lstrip())]
    return f"{indent}RECT  {' '.join(microns(v, scale) for v in box)} ;"


def rewrite(lines, pins, stubs, scale, note):
    """New text of the abstract with each stub moved into its pin."""
    replaced = {}
    added = {}
    for name, layer, _, obs_box, line in stubs:
        # The stub joins the first shape of the pin on its layer with which it forms a box.
        shapes = [(box, index) for shape_layer, box, index in pins[name] if shape_layer == layer]
        for box, index in shapes:
            current = replaced.get(index, box)
            joined = union_box(current, obs_box)
            if joined is not None:
                replaced[index] = joined
                break
        else:
            added.setdefault(shapes[0][1], []).append(obs_box)
    removed = {line for *_, line in stubs}
    out = []
    for index, raw in enumerate(lines):
        if index in removed:
            continue
        out.append(rect_line(raw, replaced[index], scale) if index in replaced else raw)
        for box in added.get(index, []):
            out.append(rect_line(raw, box, scale))
        if index == 0:
            out.append(note)

    # An obstruction layer left with no shape is dropped.
    kept = []
    in_obs = False
    for index, raw in enumerate(out):
        words = raw.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words == ["END"]:
            in_obs = False
        following = out[index + 1].split()[:1] if index + 1 < len(out) else []
        if in_obs and words[:1] == ["LAYER"] and following in (["LAYER"], ["END"]):
            continue
        kept.append(raw)
    return "\n".join(kept)


def check_pins(pins, def_pin_table, metal):
    """Pin shapes that do not lie on their own net's metal."""
    off = []
    for name, shapes in pins.items():
        own = {}
        for layer, box in metal.get(def_pin_table[name][0], []):
            own.setdefault(layer, []).append(box)
        for layer, box, _ in shapes:
            if not covered(box, own.get(layer, [])):
                off.append((name, layer, box))
    return off


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's routed DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="new abstract LEF")
    target.add_argument("--check", action="store_true",
                        help="list the stubs and uncovered pin cuts left, write nothing")
    args = parser.parse_args()

    try:
        lef_scale = 1000
        units = re.search(r"DATABASE MICRONS (\d+)", open(args.lef).read())
        if units:
            lef_scale = int(units.group(1))
        lines, pins, obstructions = read_abstract(args.lef, lef_scale)
        outline = read_outline(lines, lef_scale)
        def_scale_text = re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(), re.M)
        if def_scale_text is None or int(def_scale_text.group(1)) != lef_scale:
            raise ReadError(f"{args.def_file}: units differ from the abstract's {lef_scale}")
        widths, tech_vias, order, spacings = read_tech(args.tech, lef_scale)
        near = neighbour_cuts({layer for shapes in pins.values() for layer, _, _ in shapes}, order, spacings)
        cut_layers = {layer for layers in near.values() for layer in layers}
        scale, def_pin_table, metal = read_def(args.def_file, widths, tech_vias, list(pins), cut_layers)
    except (OSError, ReadError, IndexError, ValueError) as error:
        print(f"lef_pin_stubs: {error}", file=sys.stderr)
        return 1
    cuts = [(layer, box) for shapes in metal.values() for layer, box in shapes if layer in cut_layers]
    if not cuts:
        print(f"lef_pin_stubs: {args.def_file} has no cut on {sorted(cut_layers)}", file=sys.stderr)
        return 1

    stubs = find_stubs(pins, obstructions, def_pin_table, metal)
    off = check_pins(pins, def_pin_table, metal)
    for name, layer, box in off:
        print(f"lef_pin_stubs: pin {name} has a {layer} shape {[microns(v, scale) for v in box]} "
              f"off the metal of its net", file=sys.stderr)
    for name, layer, pin_box, obs_box, _ in stubs:
        print(f"stub  {name}  {layer}  pin {' '.join(microns(v, scale) for v in pin_box)}"
              f"  obstruction {' '.join(microns(v, scale) for v in obs_box)}")

    # Cuts are looked for around the pins as written, stubs included.
    pin_shapes = [(name, layer, box) for name, shapes in pins.items() for layer, box, _ in shapes]
    pin_shapes += [(name, layer, obs_box) for name, layer, _, obs_box, _ in stubs]
    needed = pin_cuts(pin_shapes, cuts, near, spacings, outline)
    missing = uncovered_cuts(needed, obstructions)
    if args.check:
        report_cuts(missing, scale, "not covered")
    print(f"lef_pin_stubs: {len(pins)} pins, {len(obstructions)} obstruction shapes, "
          f"{len(stubs)} stubs of {len({s[0] for s in stubs})} pins, {len(needed)} pin cuts on "
          f"{'/'.join(sorted(cut_layers))} of {len(cuts)}, {len(missing)} of them not covered")
    if off:
        return 1
    if args.check:
        return 1 if stubs or missing else 0

    layers = sorted({layer for layer, _, _ in missing})
    print(f"lef_pin_stubs: cut obstructions added: "
          f"{', '.join(f'{layer} {sum(1 for cut in missing if cut[0] == layer)}' for layer in layers) or 'none'}")
    note = "# pin stubs moved into their pins and pin cuts added by scripts/lef_pin_stubs.py"
    text = add_cut_obstructions(rewrite(lines, pins, stubs, scale, note), missing, scale)
    with open(args.out, "w") as handle:
        handle.write(text)

    # The new abstract is read back: no stub left, every pin cut covered, and every pin shape
    # on its own net's metal.
    new_lines, new_pins, new_obstructions = read_abstract(args.out, lef_scale)
    left = find_stubs(new_pins, new_obstructions, def_pin_table, metal)
    new_shapes = [(name, layer, box) for name, shapes in new_pins.items() for layer, box, _ in shapes]
    new_needed = pin_cuts(new_shapes, cuts, near, spacings, read_outline(new_lines, lef_scale))
    new_missing = uncovered_cuts(new_needed, new_obstructions)
    new_off = check_pins(new_pins, def_pin_table, metal)
    if left or new_missing or new_off or \
            len(new_obstructions) != len(obstructions) - len(stubs) + len(missing):
        print(f"lef_pin_stubs: {args.out} is wrong: {len(left)} stubs left, {len(new_missing)} pin cuts "
              f"not covered, {len(new_off)} pin shapes off their net", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
