"""Draws a close-up of a metal-only patch from the routed DEF, as SVG.

Reads the patched DEF, the LEF files of its cells (for their sizes) and the patch
(scripts/eco_map.py). Draws a window around the spare cells that the patch uses: every
cell outline in grey, every other signal wire too unless --no-other-wires is given (a
window of 200 um holds too many for ImageMagick to draw), the wires of the nets that the
patch touched in colour by layer, and the used spares in white with their names. Writes SVG (--out); the
make rule turns it into PNG with ImageMagick.
"""

import argparse
import re
import sys

COLOURS = {1: "#4fc3f7", 2: "#81c784", 3: "#ffb74d", 4: "#f06292", 5: "#ba68c8", 6: "#fff176", 7: "#a1887f"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_path):
    """Cells {name: (master, x, y, orientation)} and wire pieces of every net, in um."""
    cells, wires, units = {}, [], 1000.0
    section, current = None, None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                             int(match.group(4)) / units, match.group(5))
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                piece = re.search(r"(?:ROUTED|NEW)\s+M(\d+)\s+\( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                                  r"(?:\s+\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?(?:\s+(\w+))?", line)
                if piece:
                    x1, y1 = int(piece.group(2)) / units, int(piece.group(3)) / units
                    x2 = x1 if not piece.group(4) or piece.group(4) == "*" else int(piece.group(4)) / units
                    y2 = y1 if not piece.group(5) or piece.group(5) == "*" else int(piece.group(5)) / units
                    wires.append((current, int(piece.group(1)), x1, y1, x2, y2, bool(piece.group(6))))
    return cells, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--start", help="the start's DEF: wires of the touched nets that it holds are drawn dim")
    parser.add_argument("--margin", type=float, default=20.0, help="um around the used spares")
    parser.add_argument("--no-other-wires", action="store_true", help="draw only the touched nets' wires")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spares, nets = [], set()
    with open(args.patch) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "use":
                spares.append(words[1])
            elif words[0] == "net":
                nets.add(words[1])
            elif words[0] in ("connect", "disconnect") and not re.match(r"spare_\d+_tie_lo$", words[3]):
                nets.add(words[3])
    sizes = lef_sizes(args.lef)
    cells, wires = read_def(args.def_path)
    kept = set()
    if args.start:
        _cells, start_wires = read_def(args.start)
        kept = {w for w in start_wires if w[0] in nets}
    used = [cells[s] for s in spares if s in cells]
    if not used:
        print("eco_picture: the patch's spares are not in the DEF", file=sys.stderr)
        return 1
    x0 = min(c[1] for c in used) - args.margin
    y0 = min(c[2] for c in used) - args.margin
    x1 = max(c[1] for c in used) + args.margin
    y1 = max(c[2] for c in used) + args.margin
    scale = 1000.0 / (x1 - x0)
    width, height = 1000, int((y1 - y0) * scale)

    def sx(x):
        return (x - x0) * scale

    def sy(y):
        return height - (y - y0) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height + 60}">',
           f'<rect width="{width}" height="{height + 60}" fill="#101010"/>']
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes or x > x1 or y > y1:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < x0 or y + h < y0 or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        out.append(f'<rect x="{sx(x):.1f}" y="{sy(y + h):.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                   f'fill="none" stroke="#505050" stroke-width="1"/>')
    for highlighted in (False, True):
        for net, layer, ax, ay, bx, by, via in wires:
            if (net in nets) != highlighted or (args.no_other_wires and not highlighted):
                continue
            if max(ax, bx) < x0 or min(ax, bx) > x1 or max(ay, by) < y0 or min(ay, by) > y1:
                continue
            colour = COLOURS.get(layer, "#ffffff") if highlighted else "#3a3a3a"
            opacity = 0.35 if highlighted and (net, layer, ax, ay, bx, by, via) in kept else 1.0
            stroke = 5 if highlighted else 2
            if via or (ax == bx and ay == by):
                out.append(f'<rect x="{sx(ax) - 4:.1f}" y="{sy(ay) - 4:.1f}" width="8" height="8" fill="{colour}" '
                           f'fill-opacity="{opacity}"/>')
            else:
                # wires run along x or y: drawn as rectangles of the stroke's width
                left, right = min(sx(ax), sx(bx)) - stroke / 2, max(sx(ax), sx(bx)) + stroke / 2
                top, bottom = min(sy(ay), sy(by)) - stroke / 2, max(sy(ay), sy(by)) + stroke / 2
                out.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{right - left:.1f}" '
                           f'height="{bottom - top:.1f}" fill="{colour}" fill-opacity="{opacity}"/>')
    for name in spares:
        master, x, y, orient = cells[name]
        w, h = sizes.get(master, (0.5, 0.27))
        out.append(f'<rect x="{sx(x):.1f}" y="{sy(y + h):.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                   f'fill="none" stroke="#ffffff" stroke-width="3"/>')
        out.append(f'<text x="{sx(x):.1f}" y="{sy(y + h) - 6:.1f}" fill="#ffffff" font-size="18" '
                   f'font-family="DejaVu Sans">{name}</text>')
    legend = "   ".join(f"M{k}" for k in sorted(COLOURS))
    out.append(f'<text x="10" y="{height + 25}" fill="#e0e0e0" font-size="16" font-family="DejaVu Sans">'
               f'{x1 - x0:.0f} x {y1 - y0:.0f} um. Patched nets by layer (new wire bright, kept wire dim): '
               f'{", ".join(sorted(nets))}</text>')
    x = 10
    for layer, colour in sorted(COLOURS.items()):
        out.append(f'<rect x="{x}" y="{height + 38}" width="14" height="14" fill="{colour}"/>'
                   f'<text x="{x + 18}" y="{height + 51}" fill="#e0e0e0" font-size="16" '
                   f'font-family="DejaVu Sans">M{layer}</text>')
        x += 70
    out.append("</svg>")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
