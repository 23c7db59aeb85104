"""Reach of a hardened block's pins from its parent.

Reads the LEF abstract of one block and checks what the parent's router needs to
reach every pin: each signal pin has a shape on the signal pin layer that touches
the named edge, its centre line lies on that layer's track grid (so a parent that
places the block on the grid finds the pin on a track), neighbouring signal pins
stand at least one track apart, and the supply pins lie on the supply layer alone.
Whether the router then reaches them is the pin reach test (flow/tile/pin_reach.tcl).
Prints one line per check and exits 1 if any check fails. Writes nothing.

    python3 scripts/lef_pin_check.py LEF --edge east --signal-layer M4 --supply-layer M5
"""

import argparse
import sys


def read_abstract(path):
    """Returns (width, height, pins, obstructions) of the first MACRO in the file."""
    width = height = None
    pins = {}
    obstructions = []
    section = None
    pin = None
    use = "SIGNAL"
    layer = None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            width, height = float(words[1]), float(words[3])
        elif key == "PIN":
            section, pin, use, layer = "pin", words[1], "SIGNAL", None
            pins[pin] = {"use": use, "shapes": []}
        elif key == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif key == "OBS":
            section, layer = "obs", None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and layer is not None:
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.append((layer, box))
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section, layer = None, None
    if width is None:
        raise ValueError(f"{path} has no SIZE")
    return width, height, pins, obstructions


def touches_edge(box, edge, width, height, tolerance=0.0005):
    x0, y0, x1, y1 = box
    return {
        "east": abs(x1 - width) < tolerance,
        "west": abs(x0) < tolerance,
        "north": abs(y1 - height) < tolerance,
        "south": abs(y0) < tolerance,
    }[edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--edge", default="east", choices=["east", "west", "north", "south"])
    parser.add_argument("--signal-layer", default="M4")
    parser.add_argument("--supply-layer", default="M5")
    parser.add_argument("--pitch", type=float, default=0.048, help="track pitch of the signal pin layer, um")
    parser.add_argument("--offset", type=float, default=0.012, help="first track of that layer, um")
    args = parser.parse_args()

    width, height, pins, _ = read_abstract(args.lef)
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    failures = 0

    def report(ok, text, bad):
        nonlocal failures
        failures += 0 if ok else 1
        detail = "" if ok else f" {sorted(bad)[:8]}"
        print(f"{'PASS' if ok else 'FAIL'}  {text}{detail}")

    off_edge = []
    centres = []
    for name, pin in signal.items():
        edge_shapes = [box for layer, box in pin["shapes"]
                       if layer == args.signal_layer and touches_edge(box, args.edge, width, height)]
        if not edge_shapes:
            off_edge.append(name)
            continue
        box = edge_shapes[0]
        centres.append(((box[1] + box[3]) / 2 if args.edge in ("east", "west") else (box[0] + box[2]) / 2, name))
    report(not off_edge and signal,
           f"{len(signal)} signal pins on {args.signal_layer} at the {args.edge} edge", off_edge)

    off_track = []
    for centre, name in centres:
        tracks = (centre - args.offset) / args.pitch
        if abs(tracks - round(tracks)) > 0.01:
            off_track.append(name)
    report(centres and not off_track, f"signal pins on the {args.pitch} um tracks of {args.signal_layer}", off_track)

    centres.sort()
    crowded = [f"{a[1]}/{b[1]}" for a, b in zip(centres, centres[1:]) if b[0] - a[0] < args.pitch - 0.0005]
    report(not crowded, f"signal pins at least {args.pitch} um apart", crowded)

    wrong_layer = [name for name, pin in supply.items()
                   if not pin["shapes"] or any(layer != args.supply_layer for layer, _ in pin["shapes"])]
    report(supply and not wrong_layer, f"{len(supply)} supply pins on {args.supply_layer} alone", wrong_layer)

    print(f"lef_pin_check: {failures} of 4 checks failed" if failures else "lef_pin_check: all 4 checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
