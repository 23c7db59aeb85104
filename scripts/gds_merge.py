"""GDS of a routed level, with the layouts of its cells and hardened blocks merged in.

Reads the level's DEF with the technology and cell LEFs (the DEF's own cells are made
empty), the layer map of the platform's KLayout technology file, and the GDS files of
the standard cells and of every hardened block. Writes one GDS file whose top cell is
the DEF's design. Every cell that the DEF places must get a layout from one of the GDS
files, or the script fails and writes nothing.

    python3 scripts/gds_merge.py --def final.def --lyt asap7.lyt --lef TECH.lef CELLS.lef \
        --gds CELLS.gds BLOCK.gds --out final.gds
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file that holds the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            print(f"gds_merge: {path} is missing", file=sys.stderr)
            return 1

    # DEF with the technology's layer map; LEF paths are given in full, because the
    # technology file's own paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    # CELL LAYOUTS
    # Each GDS fills the empty cells of the same name.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    empty = sorted(name for name in placed if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
    if empty:
        print(f"gds_merge: {len(empty)} placed cells have no layout: {', '.join(empty[:10])}", file=sys.stderr)
        return 1

    # Cells of the libraries that the design does not place are dropped.
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)
    if len(layout.top_cells()) != 1:
        print(f"gds_merge: {len(layout.top_cells())} top cells after the merge", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds_merge: {args.out}: top cell {top.name}, {len(placed)} cells placed, {len(args.gds)} GDS files merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
