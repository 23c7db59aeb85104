"""Writes the patched routed top: the start DEF with the touched nets taken from the ECO's scratch DEF.

flow/eco/1_patch.tcl routes the patch in a scratch session, in which every net that the
patch does not touch is special. This script copies the start DEF (release 1.1's routed
top) and replaces, in its NETS section, the item of each net that the patch names (nets
made by the patch are added) with that net's item from the scratch DEF. Everything else,
the held nets' wiring included, stays the start's text byte for byte. New nets go where
the scratch DEF has them in its order, which is the layout tool's.

It also reads the scratch session's report of the violations left at the end of routing:
a violation that names a touched net fails the run (those that name only held nets and
supplies stand in the start as well, and the routing check of sign-off judges the whole
layout). It exits 1 on such a violation, on a touched net missing from the scratch DEF,
and on a file that cannot be read or parsed.
"""

import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no NETS section")
    return match


def net_items(body, path):
    """[(name, item text)] of a NETS section's body, in its order."""
    result = []
    for item in re.split(r"(?m)^(?=    - )", body):
        if not item.strip():
            continue
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"{path}: NETS item not understood: {item[:80]!r}")
        result.append((words[1], item))
    return result


def patch_nets(path):
    """Nets that the patch names, and the ones it makes."""
    named, made = set(), set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net":
                named.add(words[1])
                made.add(words[1])
            elif words[0] in ("connect", "disconnect"):
                named.add(words[3])
            elif words[0] != "use":
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    return named, made


def drc_sources(path):
    """[(violation type, [nets])] of a router's violation report."""
    result = []
    kind = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("srcs:"):
                nets = [w.split(":", 1)[1] for w in line.split()[1:] if w.startswith("net:")]
                result.append((kind, nets))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="start DEF (release 1.1's routed top)")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch session")
    parser.add_argument("--scratch-drc", required=True, help="the scratch session's violation report")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        named, made = patch_nets(args.patch)
        with open(args.start) as handle:
            start = handle.read()
        with open(args.scratch) as handle:
            scratch = handle.read()
        start_match = nets_section(start, args.start)
        start_items = net_items(start_match.group(2), args.start)
        scratch_items = net_items(nets_section(scratch, args.scratch).group(2), args.scratch)
        violations = drc_sources(args.scratch_drc)
    except (OSError, ValueError) as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        return 1

    scratch_text = dict(scratch_items)
    missing = sorted(n for n in named if n not in scratch_text)
    if missing:
        print(f"eco_splice: touched nets missing from the scratch DEF: {' '.join(missing)}", file=sys.stderr)
        return 1
    start_names = {name for name, _ in start_items}
    unknown = sorted(n for n in named - made if n not in start_names)
    if unknown:
        print(f"eco_splice: nets that the patch changes are not in the start: {' '.join(unknown)}", file=sys.stderr)
        return 1
    on_touched = [(kind, nets) for kind, nets in violations if set(nets) & named]
    held_only = len(violations) - len(on_touched)
    if on_touched:
        for kind, nets in on_touched[:20]:
            print(f"eco_splice: violation {kind} on {' '.join(nets)}", file=sys.stderr)
        print(f"eco_splice: {len(on_touched)} violations left on touched nets", file=sys.stderr)
        return 1

    # The start's items, the touched ones replaced; each new net after its predecessor in
    # the scratch DEF's order.
    items = [(name, scratch_text[name] if name in named else text) for name, text in start_items]
    order = [name for name, _ in scratch_items]
    for name in sorted(made, key=order.index):
        position = order.index(name)
        before = next((order[i] for i in range(position - 1, -1, -1) if order[i] in start_names), None)
        index = 0 if before is None else [n for n, _ in items].index(before) + 1
        items.insert(index, (name, scratch_text[name]))
    body = "".join(text for _, text in items)
    text = start[:start_match.start()] + f"NETS {len(items)} ;\n" + body + "END NETS\n" + start[start_match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco_splice: {len(named)} touched nets ({len(made)} new) taken from the scratch DEF into "
          f"{args.out}; {len(items) - len(named)} nets kept as the start's text; the scratch route left "
          f"{held_only} violations, all between held nets and supplies, none on a touched net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
