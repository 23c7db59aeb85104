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
Exits 1 on any difference outside the touched nets, on a touched net that the patch does
not name, on wiring changed above the top layer, or if a DEF cannot be read.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--top-layer", type=int, default=None,
                        help="highest metal that the patch's wiring may change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        start = sections(args.start)
        patched = sections(args.patched)
        with open(args.patch) as handle:
            patch_lines = [l.split() for l in handle if l.strip() and not l.startswith("#")]
    except OSError as error:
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
