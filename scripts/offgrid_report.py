#!/usr/bin/env python3
"""Lists the shapes and placements of a GDS that lie off the manufacturing grid, cell by cell."""

import argparse
import collections
import sys

import klayout.db as db


def placements(layout, top):
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.size()
    return count


def off_grid_shapes(cell, layer, grid):
    found = []
    for shape in cell.shapes(layer).each():
        if shape.is_text() or shape.is_edge() or shape.is_point():
            continue
        polygon = shape.polygon
        if polygon is not None and any(point.x % grid or point.y % grid for point in polygon.each_point_hull()):
            found.append(polygon)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="default: the only top cell")
    parser.add_argument("--grid", type=float, default=0.005, help="um")
    parser.add_argument("--first", type=int, default=3, help="places listed for each cell and layer")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    top = layout.cell(args.top) if args.top else tops[0] if len(tops) == 1 else None
    if top is None:
        sys.exit(f"offgrid: give --top, the GDS holds {len(tops)} top cells")
    grid = round(args.grid / layout.dbu)
    count = placements(layout, top)
    print(f"gds {args.gds}, top {top.name}, dbu {layout.dbu} um, grid {grid} dbu")

    # shapes, in each cell's own coordinates
    total = collections.Counter()
    for index in sorted(index for index in count if count[index]):
        cell = layout.cell(index)
        for layer, info in zip(layout.layer_indexes(), layout.layer_infos()):
            found = off_grid_shapes(cell, layer, grid)
            if not found:
                continue
            total[info.to_s()] += len(found) * count[index]
            remainders = sorted({(point.x % grid, point.y % grid) for polygon in found for point in polygon.each_point_hull()})
            print(f"shapes {info.to_s()} in {cell.name}: {len(found)} off grid, placed {count[index]} times, "
                  f"{len(found) * count[index]} in all; remainders (x, y) in dbu {remainders[:6]}")
            for polygon in found[:args.first]:
                print(f"  {polygon.to_dtype(layout.dbu)}")
            places = db.RecursiveShapeIterator(layout, top, layer)
            listed = 0
            while not places.at_end() and listed < args.first:
                polygon = places.shape().polygon
                if places.cell_index() == index and polygon is not None and any(point.x % grid or point.y % grid for point in polygon.each_point_hull()):
                    path = "/".join(layout.cell(element.inst().cell_index).name for element in places.path())
                    print(f"  at {polygon.transformed(places.trans()).to_dtype(layout.dbu).bbox()} through {path}")
                    listed += 1
                places.next()

    # placements, whose displacement or rotation would take on-grid shapes off it
    crooked = 0
    for index in sorted(index for index in count if count[index]):
        for instance in layout.cell(index).each_inst():
            for place in instance.cell_inst.each_cplx_trans():
                shifted = place.disp.x % grid or place.disp.y % grid
                if shifted or not place.is_ortho() or place.is_mag():
                    crooked += 1
                    if crooked <= args.first:
                        print(f"placement of {instance.cell.name} in {layout.cell(index).name} at {place} is off grid")

    print(f"summary: {sum(total.values())} shapes off grid in the flat layout, {crooked} placements off grid")
    for name, number in sorted(total.items()):
        print(f"summary: {name} {number}")
    return 1 if total or crooked else 0


if __name__ == "__main__":
    sys.exit(main())
