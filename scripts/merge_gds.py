#!/usr/bin/env python3
# ============================================================================
# merge_gds.py    Routed DEF streamed to GDS with cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def read_def(def_file, technology_file, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Every LEF path is given in full, since the technology's own are
    # relative to the platform folder and would be taken from the DEF's
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Macros become empty cells under their own names, filled from GDS below
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def empty_cells(layout, top):
    names = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty():
            names.append(cell.name)
    return names


def merge(layout, gds_files):
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in gds_files:
        layout.read(gds, options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True,
                        help="cell libraries first, then hardened blocks")
    parser.add_argument("--allow-empty", default="^$",
                        help="pattern of the cells that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    placeholders = empty_cells(layout, top)
    merge(layout, args.gds)

    # Cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty)
    missing = []
    left_empty = []
    for name in placeholders:
        cell = layout.cell(name)
        if cell is not None and cell.is_empty():
            (left_empty if allowed.search(name) else missing).append(name)
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {missing[0]}")

    layout.write(args.output)
    print(f"merge_gds: {len(placeholders)} cells merged, "
          f"{len(left_empty)} left empty ({' '.join(left_empty) or 'none'}), wrote {args.output}")


if __name__ == "__main__":
    main()
