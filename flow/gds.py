#!/usr/bin/env python3
"""Streams a routed layout to GDS: wires, vias and pins from the DEF, cells and macros from the kit's GDS."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.dbu = 0.001
    config.produce_labels = True
    config.produce_pins = True
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    # Every macro of the DEF takes its layout from the GDS files, never from its LEF view.
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")
    placed = [layout.cell(index) for index in top.each_child_cell()]
    empty = sorted(cell.name for cell in placed if cell.is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} placed cells without layout, first {empty[0]}")
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]:
        layout.delete_cell_rec(index)

    layout.write(args.out)
    print(f"gds: {args.out}, top {args.top}, {len(placed)} cells placed in it")


if __name__ == "__main__":
    main()
