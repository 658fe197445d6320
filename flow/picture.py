#!/usr/bin/env python3
"""Draws a layout picture from a GDS, with every level of its hierarchy."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--hide", nargs="*", default=[], metavar="LAYER/DATATYPE",
                        help="layers left out of the picture")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.layers):
        if not Path(path).is_file():
            sys.exit(f"picture: {path} is missing")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"picture: {args.gds} holds no cell {args.top}")
    view.cellview(index).cell = top
    view.load_layer_props(args.layers)

    # Fill and the layers named to hide would cover the cells and wires underneath.
    hidden = set(args.hide)
    for layer in view.each_layer():
        if f"{layer.source_layer}/{layer.source_datatype}" in hidden:
            layer.visible = False

    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} pixels of {args.top} from {args.gds}")


if __name__ == "__main__":
    main()
