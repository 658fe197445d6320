#!/usr/bin/env python3
"""Copies a level's final GDS into the hand-off and checks that every placed cell, partitions included, has its layout."""

import argparse
import shutil
import sys
from pathlib import Path

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def summary(layout, cell):
    shapes = 0
    for index in cell.called_cells() + [cell.cell_index()]:
        child = layout.cell(index)
        shapes += sum(child.shapes(layer).size() for layer in layout.layer_indexes())
    placed = sum(1 for _ in cell.each_inst())
    return placed, shapes, cell.dbbox()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's final GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a partition and its own GDS, which the level's GDS must contain")
    parser.add_argument("--out", required=True, help="GDS in the hand-off")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"GDS of {args.top} from {args.gds}"]
    faults = []
    source = Path(args.gds)
    if not source.is_file():
        faults.append(f"{source} is missing")
    else:
        layout = load(source)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            faults.append(f"top cells {', '.join(tops)}, expected {args.top} alone")
        top = layout.cell(args.top)
        if top is not None:
            placed, shapes, bbox = summary(layout, top)
            lines.append(f"top {args.top}: {placed} placed cells, {shapes} shapes below it, "
                         f"extent {bbox.width():.3f} x {bbox.height():.3f} um from ({bbox.left:.3f}, {bbox.bottom:.3f})")
            # Cells placed in the level or in a partition must have layout. Deeper cells are the
            # kit's own, and some of its SRAM leaf cells are empty on purpose.
            owners = [top] + [layout.cell(entry.partition("=")[0]) for entry in args.block]
            placed_cells = {inst.cell.name: inst.cell for owner in owners if owner is not None for inst in owner.each_inst()}
            empty = sorted(name for name, cell in placed_cells.items() if cell.is_empty())
            if empty:
                faults.append(f"{len(empty)} cells without layout, first {empty[0]}")

            # each partition, against its own GDS
            for entry in args.block:
                name, _, path = entry.partition("=")
                inner = layout.cell(name)
                copies = sum(1 for inst in top.each_inst() if inst.cell.name == name)
                if inner is None or copies == 0:
                    faults.append(f"partition {name} is not placed in {args.top}")
                    continue
                if not Path(path).is_file():
                    faults.append(f"partition GDS {path} is missing")
                    continue
                alone_layout = load(path)
                own = alone_layout.cell(name)
                if own is None:
                    faults.append(f"{path} holds no cell {name}")
                    continue
                merged = summary(layout, inner)
                alone = summary(alone_layout, own)
                lines.append(f"partition {name}: {copies} copies, {merged[0]} placed cells and {merged[1]} shapes, "
                             f"{alone[0]} and {alone[1]} in {path}")
                if merged[:2] != alone[:2] or merged[2] != alone[2]:
                    faults.append(f"partition {name} in {args.top} differs from {path}")
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, args.out)

    lines += [f"fault {fault}" for fault in faults]
    lines.append(f"result  {'FAIL' if faults else 'PASS'}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
