#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH ABSOLUTE LEF PATHS
    # The technology file names its LEFs relative to the DEF's folder, so the LEFs are passed in full
    # here. Cells are read as empty shells, and their layouts come from the cell libraries below.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")
    used = {layout.cell(index).name for index in top.called_cells()}

    # CELL LAYOUTS
    for path in args.gds:
        layout.read(path)

    # CHECK
    empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if empty is None or not empty.fullmatch(cell.name):
                missing.append(cell.name)
    if missing:
        sys.exit("gds merge: no layout for " + ", ".join(sorted(set(missing))))

    # KEEP ONLY THE DESIGN
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            cell.ghost_cell = False

    layout.write(args.out)
    print(f"gds merge: {args.out}, {len(used)} cells used, {layout.cells()} in the file")


if __name__ == "__main__":
    main()
