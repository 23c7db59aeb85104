"""Checks that a patched routed DEF differs from its start only where the patch says.

Reads the start DEF (release 1.1's routed top), the patched DEF and the patch file
(scripts/eco_map.py). Compares, section by section:

- COMPONENTS: every cell with its master, place, orientation and status (a metal-only
  change adds, removes, moves and resizes none);
- PINS, SPECIALNETS (the supply grid), BLOCKAGES, ROWS, TRACKS, VIAS, DIEAREA;
- NETS: each net's pins and wiring. Nets that the patch names may change; every other net
  must keep its pins and its wiring word for word.

Writes a report (--out) with the touched nets, their pins and the layers of their wiring
before and after, and the metal and via layers on which any wiring was added or removed.
With --top-layer N, the patch's wiring must stay on M1 to MN and the vias between them:
a piece added or removed above is a fault, and the masks above are held.
With --start-drc and --patched-drc (the router's violation reports of the start and of the
patched layout, counted in the same way), every violation of the patched layout must stand
in the start as well: the same rule between the same nets on the same layer, inside a box
of the start's. (The router's check of 1.1's held edge wiring reports some violations as
slices of no height, and which slices it reports varies from one read of the design to the
next; a slice inside a violation of the start is that violation.)
Exits 1 on any difference outside the touched nets, on a touched net that the patch does
not name, on wiring changed above the top layer, on a violation that the start does not
have, or if a DEF or report cannot be read.
"""

import argparse
import re
import sys


def sections(path):
    """{section name: text} and the lines before the first section."""
    result = {}
    with open(path) as handle:
        text = handle.read()
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
                 "REGIONS", "GROUPS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        result[name] = match.group(1) if match else None
    head = re.findall(r"^(?:DIEAREA|ROW|TRACKS|GCELLGRID|UNITS)[^\n]*", text, re.M)
    result["HEAD"] = "\n".join(head)
    return result


def items(text):
    """Items of a section, keyed by name: {name: item text without the name}."""
    result = {}
    if text is None:
        return result
    for item in re.split(r"^\s*- ", text, flags=re.M)[1:]:
        item = item.rstrip()
        name = item.split(None, 1)[0]
        result[name] = item
    return result


def net_parts(item):
    """(pins, wiring) of a NETS item: pins as a sorted list, wiring as its words."""
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b", item)
    head = item[:routed.start()] if routed else item
    wiring = item[routed.start():] if routed else ""
    pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
    return pins, wiring


def wiring_layers(wiring):
    """Metal layers of wires and via names in a net's wiring."""
    metals = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", wiring))
    vias = set(re.findall(r"\)\s+(VIA\w+|\w+VIA\w*)", wiring))
    return metals, vias


def segments(wiring):
    """The wiring's pieces (each ROUTED or NEW statement) as a set of strings."""
    parts = re.split(r"\+ ROUTED|\bNEW\b", wiring)
    return {re.sub(r"\s+", " ", p.strip().rstrip(";").strip()) for p in parts if p.strip()}


def violations(path):
    """Sorted list of (rule, nets, box and layer) of a router's violation report."""
    result = []
    entry = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                entry = [line.split(":", 1)[1].strip()]
            elif line.startswith("srcs:") and entry is not None:
                entry.append(" ".join(sorted(line.split()[1:])))
            elif line.startswith("bbox") and entry is not None:
                entry.append(line.split("=", 1)[1].strip())
                result.append(tuple(entry))
                entry = None
            elif line:
                raise ValueError(f"{path}: line not understood: {line}")
    if entry is not None:
        raise ValueError(f"{path}: report ends inside a violation")
    return sorted(result)


def inside(item, old):
    """True if violation item has old's rule, nets and layer, and lies inside old's box."""
    pattern = r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)"
    box, old_box = re.fullmatch(pattern, item[2]), re.fullmatch(pattern, old[2])
    if not box or not old_box:
        raise ValueError(f"violation box not understood: {item[2]} or {old[2]}")
    if item[:2] != old[:2] or box.group(5) != old_box.group(5):
        return False
    x1, y1, x2, y2 = (float(v) for v in box.groups()[:4])
    ox1, oy1, ox2, oy2 = (float(v) for v in old_box.groups()[:4])
    return ox1 <= x1 <= x2 <= ox2 and oy1 <= y1 <= y2 <= oy2


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--top-layer", type=int, default=None,
                        help="highest metal that the patch's wiring may change")
    parser.add_argument("--start-drc", help="router's violation report of the start")
    parser.add_argument("--patched-drc", help="router's violation report of the patched layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if (args.start_drc is None) != (args.patched_drc is None):
        parser.error("--start-drc and --patched-drc go together")

    try:
        start = sections(args.start)
        patched = sections(args.patched)
        with open(args.patch) as handle:
            patch_lines = [l.split() for l in handle if l.strip() and not l.startswith("#")]
        if args.start_drc:
            start_drc = violations(args.start_drc)
            patched_drc = violations(args.patched_drc)
    except (OSError, ValueError) as error:
        print(f"eco_check: {error}", file=sys.stderr)
        return 1
    named = set()
    for words in patch_lines:
        if words[0] == "net":
            named.add(words[1])
        elif words[0] in ("connect", "disconnect"):
            named.add(words[3])

    lines = ["# Patched routed top against its start (scripts/eco_check.py)",
             f"start:   {args.start}", f"patched: {args.patched}", f"patch:   {args.patch}", ""]
    faults = []
    for name in ("HEAD", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
        same = start[name] == patched[name]
        lines.append(f"{name:16s} {'unchanged' if same else 'CHANGED'}")
        if not same:
            faults.append(f"section {name} differs")
    start_cells = items(start["COMPONENTS"])
    patched_cells = items(patched["COMPONENTS"])
    added = sorted(set(patched_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(patched_cells))
    changed = sorted(n for n in set(start_cells) & set(patched_cells) if start_cells[n] != patched_cells[n])
    lines.append(f"COMPONENTS       {len(start_cells)} in the start, {len(patched_cells)} patched: "
                 f"{len(added)} added, {len(removed)} removed, {len(changed)} moved, resized or re-oriented")
    for name in added + removed + changed:
        faults.append(f"cell {name} added, removed or changed")

    start_nets = items(start["NETS"])
    patched_nets = items(patched["NETS"])
    touched = sorted(n for n in set(start_nets) | set(patched_nets)
                     if start_nets.get(n) != patched_nets.get(n))
    lines.append(f"NETS             {len(start_nets)} in the start, {len(patched_nets)} patched, "
                 f"{len(touched)} differ; the patch names {len(named)}")
    layers_added, layers_removed = set(), set()
    lines.append("")
    for name in touched:
        if name not in named:
            faults.append(f"net {name} changed but the patch does not name it")
        old_pins, old_wiring = net_parts(start_nets.get(name, name))
        new_pins, new_wiring = net_parts(patched_nets.get(name, name))
        old_segments, new_segments = segments(old_wiring), segments(new_wiring)
        gone, come = old_segments - new_segments, new_segments - old_segments
        for piece in gone:
            metals, vias = wiring_layers("ROUTED " + piece)
            layers_removed |= metals | vias
        for piece in come:
            metals, vias = wiring_layers("ROUTED " + piece)
            layers_added |= metals | vias
        lines.append(f"net {name}{'' if name in named else '  (NOT IN THE PATCH)'}")
        lines.append(f"  pins before: {' '.join(f'{i}/{p}' for i, p in old_pins) or 'none'}")
        lines.append(f"  pins after:  {' '.join(f'{i}/{p}' for i, p in new_pins) or 'none'}")
        old_m, old_v = wiring_layers(old_wiring)
        new_m, new_v = wiring_layers(new_wiring)
        lines.append(f"  wiring before: {' '.join(sorted(old_m | old_v)) or 'none'}; "
                     f"after: {' '.join(sorted(new_m | new_v)) or 'none'}; "
                     f"{len(gone)} pieces removed, {len(come)} added, {len(old_segments & new_segments)} kept")
    lines.append("")
    lines.append(f"layers with wiring removed: {' '.join(sorted(layers_removed)) or 'none'}")
    lines.append(f"layers with wiring added:   {' '.join(sorted(layers_added)) or 'none'}")
    if args.top_layer is not None:
        above = sorted(layer for layer in layers_added | layers_removed
                       if int(re.findall(r"\d", layer)[-1]) > args.top_layer)
        lines.append(f"layers above M{args.top_layer} changed: {' '.join(above) or 'none'}")
        if above:
            faults.append(f"wiring changed above M{args.top_layer}: {' '.join(above)}")
    if args.start_drc:
        new = [item for item in patched_drc if not any(inside(item, old) for old in start_drc)]
        lines.append(f"router's rule check: {len(start_drc)} violations in the start, {len(patched_drc)} patched, "
                     f"{len(new)} not in the start")
        for rule, nets, box in new[:20]:
            faults.append(f"violation {rule} of {nets} at {box} is not in the start")
    if faults:
        lines.extend(f"FAIL: {f}" for f in faults[:50])
        if len(faults) > 50:
            lines.append(f"FAIL: and {len(faults) - 50} more")
    else:
        lines.append(f"PASS: every cell, pin, supply wire and untouched net as in the start; "
                     f"{len(touched)} nets changed, all named by the patch")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
