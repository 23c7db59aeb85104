"""Reader of the parts of DEF and LEF files that the project's checks use.

Reads a DEF file (units, die area, rows, components, pins and net
connections) and LEF files (cell sizes and the site). Writes nothing; the
check scripts import it. A file that lacks a section it needs raises
DefError, so a check that can't read its input fails.
"""

import pathlib
import re


class DefError(Exception):
    pass


def _section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return None if found is None else found.group(1)


def _statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise DefError(f"{path} is missing")
    text = path.read_text()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if units is None or die is None:
        raise DefError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"path": str(path), "scale": scale,
              "die": tuple(int(v) / scale for v in die.groups())}

    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, nx, ny, sx, sy = found.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale,
                     "width": int(nx) * int(sx) / scale, "count": int(ny)})
    design["rows"] = rows

    components = _section(text, "COMPONENTS")
    if components is None:
        raise DefError(f"{path} has no COMPONENTS section")
    cells = {}
    for statement in _statements(components):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        cells[words[1]] = {"master": words[2],
                           "at": None if place is None else (int(place.group(2)) / scale, int(place.group(3)) / scale)}
    design["cells"] = cells

    pins = {}
    for statement in _statements(_section(text, "PINS") or ""):
        words = statement.split()
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[words[1]] = {"net": net.group(1) if net else None,
                          "direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else "SIGNAL",
                          "layers": sorted({layer[0] for layer in layers}),
                          "at": None if place is None else (int(place.group(1)) / scale, int(place.group(2)) / scale)}
    design["pins"] = pins

    nets = {}
    body = _section(text, "NETS")
    for statement in _statements(body or ""):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    design["nets"] = nets
    return design


def read_lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name = (words[0], words[1])
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
                if name[0] == "MACRO":
                    sizes[name[1]] = size
                elif site is None:
                    site = size
            elif words[0] == "END" and name and len(words) > 1 and words[1] == name[1]:
                name = None
    if not sizes or site is None:
        raise DefError(f"no cell sizes or site in {paths}")
    return sizes, site


PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavour(master):
    """Threshold flavour of an ASAP7 cell from its name: LVT, SLVT, RVT or SRAM."""
    found = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if found is None:
        return None
    return {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}.get(found.group(1))
