"""Extraction against the routed layout it is handed over with.

Reads a DEF and a SPEF and checks that the SPEF holds exactly the DEF's routed
nets (those of its NETS section with ROUTED wiring): an extraction of another
layout of the same design, such as a sign-off run of an earlier route, differs
in its repair and hold buffers' nets. Writes one line with the counts to the
output file and prints it. On a difference it prints up to five names of each
side, writes nothing and exits 1.

    python3 scripts/handoff_spef_match.py DEF SPEF OUTPUT
"""

import argparse
import pathlib
import sys


def plain(name):
    return name.replace("\\", "")


def routed_nets(path):
    """Names of the nets in the DEF's NETS section that carry ROUTED wiring."""
    routed = set()
    inside = False
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                return routed
            words = line.split()
            if words[:1] == ["-"]:
                net = plain(words[1])
            if net and "ROUTED" in words:
                routed.add(net)
    raise ValueError(f"{path}: no complete NETS section")


def extracted_nets(path):
    """Names of the SPEF's D_NETs, through its name map."""
    names = {}
    nets = set()
    with open(path) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(plain(names.get(key, key)))
            elif line.startswith("*") and line[1:2].isdigit() and not nets:
                key, _, value = line.partition(" ")
                names[key] = value.strip()
    if not nets:
        raise ValueError(f"{path}: no D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        routed = routed_nets(args.def_file)
        extracted = extracted_nets(args.spef)
    except (OSError, ValueError) as error:
        print(f"handoff_spef_match: {error}", file=sys.stderr)
        return 1
    missing = sorted(routed - extracted)
    stranger = sorted(extracted - routed)
    line = (f"{args.spef}: {len(extracted)} nets, {len(routed)} routed nets in {args.def_file}, "
            f"{len(missing)} routed nets not extracted, {len(stranger)} extracted nets not in the layout")
    print(line)
    if missing or stranger:
        for name in missing[:5]:
            print(f"    not extracted: {name}")
        for name in stranger[:5]:
            print(f"    not in the layout: {name}")
        print("handoff_spef_match: the extraction is not of this layout", file=sys.stderr)
        return 1
    pathlib.Path(args.output).write_text(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
