"""Compares two GDS files of one block mask by mask.

Reads the start GDS (release 1.1's top) and the patched GDS, and for every layer and
datatype compares the routing by XOR: the shapes drawn in the top cell together with the
vias that the top places (cells named VIA_*, flattened). Every other cell (standard cells,
the tile) is compared by its shapes on each layer, and their placements in the top (cell,
place, orientation) are compared as well. Layer names follow the kit's
layer map (KLayout technology of the ASAP7 platform).

Writes a table (--out): each layer with the area that differs and its verdict, held or
changed, and the cell placements. With --held LAYER..., exits 1 if any named layer changed
or the placements differ; exits 2 if a file cannot be read.
"""

import argparse
import sys

import klayout.db as kdb

# GDS layer and datatype to the kit's names (ASAP7 KLayout layer map)
NAMES = {(19, 0): "M1", (20, 0): "M2", (30, 0): "M3", (40, 0): "M4", (50, 0): "M5", (60, 0): "M6",
         (70, 0): "M7", (80, 0): "M8", (90, 0): "M9", (18, 0): "V0", (21, 0): "V1", (25, 0): "V2",
         (35, 0): "V3", (45, 0): "V4", (55, 0): "V5", (65, 0): "V6", (75, 0): "V7", (85, 0): "V8",
         (95, 0): "V9", (100, 0): "BOUNDARY", (235, 0): "DIEAREA"}


def layer_name(layer, datatype):
    base = NAMES.get((layer, 0), f"{layer}")
    if datatype == 0:
        return NAMES.get((layer, datatype), f"{layer}/{datatype}")
    suffix = {2: "LABEL", 251: "PIN"}.get(datatype, str(datatype))
    return f"{base}.{suffix}"


def placements(cell):
    """Placements of the cells that are not vias."""
    result = []
    for inst in cell.each_inst():
        if not inst.cell.name.startswith("VIA_"):
            result.append((inst.cell.name, str(inst.trans), inst.na, inst.nb))
    return sorted(result)


def routing(layout, top, index):
    """Shapes of the top cell and of its via cells on one layer, flattened."""
    if index is None:
        return kdb.Region()
    shapes = kdb.RecursiveShapeIterator(layout, top, index)
    shapes.unselect_all_cells()
    shapes.select_cells([top.cell_index()] + [c.cell_index() for c in layout.each_cell()
                                              if c.name.startswith("VIA_")])
    return kdb.Region(shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        start = kdb.Layout()
        start.read(args.start)
        patched = kdb.Layout()
        patched.read(args.patched)
    except Exception as error:  # KLayout raises its own RuntimeError kinds
        print(f"gds_layers: {error}", file=sys.stderr)
        return 2
    start_top, patched_top = start.top_cell(), patched.top_cell()
    keys = set()
    for layout in (start, patched):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    lines = ["# Mask-by-mask comparison of two GDS files (scripts/gds_layers.py)",
             f"start:   {args.start}", f"patched: {args.patched}", "",
             f"{'layer':12s} {'GDS':8s} {'start um2':>12s} {'XOR um2':>10s}  verdict"]
    changed = set()
    dbu = start.dbu
    for layer, datatype in sorted(keys):
        name = layer_name(layer, datatype)
        start_index = start.find_layer(layer, datatype)
        patched_index = patched.find_layer(layer, datatype)
        region_a = routing(start, start_top, start_index)
        region_b = routing(patched, patched_top, patched_index)
        texts_a = sorted(str(t) for t in kdb.Texts(start_top.shapes(start_index)).each()) \
            if start_index is not None else []
        texts_b = sorted(str(t) for t in kdb.Texts(patched_top.shapes(patched_index)).each()) \
            if patched_index is not None else []
        xor = region_a ^ region_b
        area = xor.area() * dbu * dbu
        same = xor.is_empty() and texts_a == texts_b
        if not same:
            changed.add(name)
        lines.append(f"{name:12s} {layer}/{datatype:<6d} {region_a.area() * dbu * dbu:12.3f} {area:10.4f}  "
                     f"{'held' if same else 'CHANGED'}")
    # Cells other than the top and the vias (standard cells, the tile), each with all that it
    # holds, by KLayout's layout comparison
    cells_differ = []
    for cell in start.each_cell():
        if cell.cell_index() == start_top.cell_index() or cell.name.startswith("VIA_"):
            continue
        other = patched.cell_by_name(cell.name)
        if other is None or not kdb.LayoutDiff().compare(cell, patched.cell(other), kdb.LayoutDiff.Silent):
            cells_differ.append(cell.name)
    lines.append("")
    lines.append(f"cells other than the top and the vias: {sum(1 for c in start.each_cell()) } in the start; "
                 f"{len(cells_differ)} differ{': ' + ' '.join(cells_differ[:10]) if cells_differ else ''}")
    same_places = placements(start_top) == placements(patched_top)
    lines.append("")
    lines.append(f"cell placements in the top (vias aside): {len(placements(start_top))} in the start, "
                 f"{'the same in the patched file' if same_places else 'DIFFERENT in the patched file'}")
    lines.append(f"layers changed: {' '.join(sorted(changed)) or 'none'}")
    faults = [name for name in args.held if name in changed]
    if args.held:
        lines.append(f"layers to hold: {' '.join(args.held)}")
    if faults or (args.held and (not same_places or cells_differ)):
        lines.append(f"FAIL: changed although held: {' '.join(faults) or 'cell placements or cells'}")
        status = 1
    else:
        lines.append("PASS" if args.held else "done")
        status = 0
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
