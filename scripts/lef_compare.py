"""Compares two LEF abstracts of one macro: size and pins, then obstructions layer by layer.

Reads the start LEF (a release's hand-off view) and the new one. The part before OBS
(class, size, symmetry, site and every pin with its shapes) must match word for word; the
OBS rectangles are compared per layer as sets. Prints a table of the layers, with the
rectangles removed and added and the box that holds them, and exits 1 unless both files
are the same, or 2 if a file cannot be read.
"""

import argparse
import re
import sys


def parse(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\n  OBS")
    if start < 0:
        return text, {}
    head = text[:start]
    layers, current = {}, None
    for line in text[start:].splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            current = match.group(1)
            layers.setdefault(current, set())
            continue
        match = re.match(r"\s*RECT\s+(.*?)\s*;", line)
        if match and current:
            layers[current].add(tuple(float(v) for v in match.group(1).split()))
    return head, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        head_a, obs_a = parse(args.start)
        head_b, obs_b = parse(args.new)
    except OSError as error:
        print(f"lef_compare: {error}", file=sys.stderr)
        return 2
    same = True
    print(f"# {args.new} against {args.start} (scripts/lef_compare.py)")
    heads_equal = head_a == head_b
    print(f"size, site and pins: {'the same' if heads_equal else 'DIFFERENT'}")
    same &= heads_equal
    print(f"{'OBS layer':10s} {'start':>7s} {'new':>7s} {'removed':>8s} {'added':>6s}  box of the changes (um)")
    for layer in sorted(set(obs_a) | set(obs_b)):
        a, b = obs_a.get(layer, set()), obs_b.get(layer, set())
        removed, added = a - b, b - a
        box = ""
        if removed or added:
            same = False
            changed = removed | added
            box = (f"{min(r[0] for r in changed):.3f} {min(r[1] for r in changed):.3f} "
                   f"{max(r[2] for r in changed):.3f} {max(r[3] for r in changed):.3f}")
        print(f"{layer:10s} {len(a):7d} {len(b):7d} {len(removed):8d} {len(added):6d}  {box}")
    print("lef_compare: " + ("the same" if same else "DIFFERENT"))
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
