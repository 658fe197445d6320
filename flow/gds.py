#!/usr/bin/env python3
"""Streams a routed layout to GDS: wires, vias and pins from the DEF, cells and macros from the kit's GDS."""

import argparse
import re
import sys

import klayout.db as db


def manufacturing_grid(tech_lef):
    with open(tech_lef) as file:
        found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", file.read(), re.MULTILINE)
    if not found:
        sys.exit(f"gds: {tech_lef} gives no MANUFACTURINGGRID")
    return float(found[1])


def pin_layers(map_file):
    """GDS layers that the map gives to pin purposes alone, which mark pins and make no mask."""
    purposes = {}
    with open(map_file) as file:
        for line in file:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and words[0] != "NAME":
                purposes.setdefault((int(words[2]), int(words[3])), set()).update(words[1].split(","))
    return {layer for layer, named in purposes.items() if named <= {"PIN", "LEFPIN"}}


def snap_pins(layout, top, layers, grid):
    moved = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        for layer in (layout.find_layer(*pair) for pair in layers):
            if layer is None:
                continue
            for shape in list(cell.shapes(layer).each()):
                if not shape.is_box():
                    continue
                box = shape.box
                if not any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
                    continue
                # Edges move inward, so the pin stays inside its drawn metal.
                left, bottom = -(-box.left // grid) * grid, -(-box.bottom // grid) * grid
                right, upper = box.right // grid * grid, box.top // grid * grid
                if right <= left or upper <= bottom:
                    continue
                shape.box = db.Box(left, bottom, right, upper)
                moved[cell.name] = moved.get(cell.name, 0) + 1
    return moved


def off_grid(layout, top, grid):
    faults = []
    for index in [top.cell_index(), *top.called_cells()]:
        cell = layout.cell(index)
        for layer, info in zip(layout.layer_indexes(), layout.layer_infos()):
            shapes = db.Region(cell.shapes(layer))
            shapes.merged_semantics = False
            for pair in shapes.grid_check(grid, grid).each():
                faults.append(f"{info} in {cell.name} at {pair.first.p1.to_dtype(layout.dbu)}")
        for instance in cell.each_inst():
            for place in instance.cell_inst.each_cplx_trans():
                if place.disp.x % grid or place.disp.y % grid or not place.is_ortho() or place.is_mag():
                    faults.append(f"{instance.cell.name} placed in {cell.name} by {place}")
    return faults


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

    # kit pin shapes onto the grid
    # The kit's 1P SRAMs draw the VDD! pin of RM_IHPSG13_1P_BLDRV 1 nm off the 5 nm grid, which the kit's deck
    # flags wherever it checks inside an SRAM. Only pin markers below the top cell move, never a mask shape.
    grid = round(manufacturing_grid(args.lef[0]) / layout.dbu)
    moved = snap_pins(layout, top, pin_layers(args.map), grid)
    for name, count in sorted(moved.items()):
        print(f"gds: pin shapes moved onto the {grid * layout.dbu:g} um grid in {name}: {count}")

    # grid check
    faults = off_grid(layout, top, grid)
    if faults:
        sys.exit(f"gds: {len(faults)} vertices or placements off the {grid * layout.dbu:g} um grid, first {faults[0]}")

    layout.write(args.out)
    print(f"gds: {args.out}, top {args.top}, {len(placed)} cells placed in it")


if __name__ == "__main__":
    main()
