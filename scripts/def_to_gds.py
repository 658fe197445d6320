#!/usr/bin/env python3
"""Streams a DEF to GDS with the kit's cell and macro layouts, for trial runs of the rules report."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_obstructions = False
    macros = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        macros.append(library)
    config.macro_resolution_mode = 2
    config.macro_layouts = macros
    layout = db.Layout()
    layout.read(args.def_file, options)
    layout.write(args.out)
    print(f"{args.out}: {layout.top_cell().name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
