#!/usr/bin/env python3
"""Places a partition's GDS as the top's DEF places it, every instance with its own orientation, in a GDS of its own."""

import argparse
import re
import sys

import klayout.db as db

# DEF orientations as KLayout's DEF reader turns them into transformations
ROTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
             "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default="build/srx_chan/6_final.gds", help="the partition's GDS")
    parser.add_argument("--def", dest="def_file", default="build/srx_top/6_final.def", help="the top's DEF")
    parser.add_argument("--lef", default="build/srx_top/views/srx_chan.lef", help="the partition's abstract, for its size")
    parser.add_argument("--cell", default="srx_chan")
    parser.add_argument("--top", default="srx_chan_placed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as file:
        size = re.search(rf"MACRO\s+{args.cell}\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", file.read(), re.DOTALL)
    if not size:
        sys.exit(f"offgrid: no SIZE of {args.cell} in {args.lef}")
    width, height = float(size[1]), float(size[2])

    with open(args.def_file) as file:
        text = file.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    places = re.findall(rf"-\s+(\S+)\s+{args.cell}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    if not places:
        sys.exit(f"offgrid: {args.def_file} places no {args.cell}")

    layout = db.Layout()
    layout.read(args.gds)
    partition = layout.cell(args.cell)
    if partition is None:
        sys.exit(f"offgrid: {args.gds} holds no cell {args.cell}")
    top = layout.create_cell(args.top)

    # The oriented outline's lower left corner goes to the DEF location.
    outline = db.DBox(0, 0, width, height)
    for name, x, y, orientation in places:
        turned = db.DTrans(ROTATIONS[orientation], 0, 0)
        corner = (turned * outline).p1
        place = db.DTrans(ROTATIONS[orientation], int(x) / units - corner.x, int(y) / units - corner.y)
        top.insert(db.DCellInstArray(partition.cell_index(), place))
        print(f"offgrid: {name} {orientation} at ({int(x) / units}, {int(y) / units}) um, transformation {place}")

    layout.write(args.out)
    print(f"offgrid: {args.out}, top {args.top}, {len(places)} instances of {args.cell}")


if __name__ == "__main__":
    main()
