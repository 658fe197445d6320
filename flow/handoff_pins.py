#!/usr/bin/env python3
"""Writes a level's outline, pins by edge and supply pins from its final DEF, as reStructuredText tables."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_result  # noqa: E402
import check_views  # noqa: E402

EDGES = ("west", "east", "south", "north")
ROTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    touches = {"west": abs(x1 - die[0]) < 1e-3, "east": abs(x2 - die[2]) < 1e-3,
               "south": abs(y1 - die[1]) < 1e-3, "north": abs(y2 - die[3]) < 1e-3}
    found = [edge for edge in EDGES if touches[edge]]
    return found[0] if len(found) == 1 else None


def placements(path, master):
    """Instances of a partition in a DEF, with their lower left corners and orientations."""
    found = []
    statement = []
    inside = False
    units = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["COMPONENTS"]:
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement and statement[-1].endswith(";"):
                if len(statement) > 2 and statement[2] == master:
                    place = next(index for index, word in enumerate(statement) if word in ("FIXED", "PLACED"))
                    found.append((statement[1], float(statement[place + 2]) / units, float(statement[place + 3]) / units,
                                  statement[place + 5]))
                statement = []
    return found


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="a partition whose instances are listed")
    parser.add_argument("--by-prefix", action="store_true", help="one row for each port prefix (pass_, bist_), clocks and resets alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die, pins = check_views.read_layout(args.def_file)
    except (check_result.CannotRun, OSError, ValueError) as error:
        sys.exit(f"pins: {error}")
    width, height = die[2] - die[0], die[3] - die[1]
    lines = [f"Outline of ``{args.top}``: {width:.2f} x {height:.2f} um, lower left corner at "
             f"({die[0]:.2f}, {die[1]:.2f}), from ``{args.def_file}``.", ""]

    # partitions
    if args.block:
        rows = [[f"``{name}``", f"{x:.2f}, {y:.2f}", f"{orient} ({ROTATION[orient]})"] for name, x, y, orient in placements(args.def_file, args.block)]
        if not rows:
            sys.exit(f"pins: no instance of {args.block} in {args.def_file}")
        lines += table(f"Instances of ``{args.block}`` in ``{args.top}``", ["instance", "lower left corner (um)", "orientation"], sorted(rows))

    # signal pins, by bus and edge
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, die)
            if edge is None:
                sys.exit(f"pins: {name} does not lie on exactly one edge of the die")
            along = (rect[1] + rect[3]) / 2 - die[1] if edge in ("west", "east") else (rect[0] + rect[2]) / 2 - die[0]
            bus = re.sub(r"\[\d+\]$", "", name)
            if args.by_prefix and not bus.endswith(("_clk", "_rst_n")):
                bus = bus.split("_")[0] + "_"
            groups[(edge, bus)].append((along, layer, name))
    for edge in EDGES:
        rows = []
        for (side, bus), entries in sorted(groups.items(), key=lambda item: min(entry[0] for entry in item[1])):
            if side != edge:
                continue
            bits = len({entry[2] for entry in entries})
            low = min(entry[0] for entry in entries)
            high = max(entry[0] for entry in entries)
            layers = ", ".join(sorted({entry[1] for entry in entries}))
            label = f"``{bus}*``" if bus.endswith("_") else f"``{bus}``"
            rows.append([label, str(bits), layers, f"{low:.2f}", f"{high:.2f}"])
        if rows:
            axis = "y" if edge in ("west", "east") else "x"
            lines += table(f"{edge.capitalize()} edge of ``{args.top}``",
                           ["pins", "bits", "layers", f"first ({axis}, um)", f"last ({axis}, um)"], rows)

    # supply pins
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, rect in pin["shapes"]:
            by_layer[layer].append(rect)
        for layer, rects in sorted(by_layer.items()):
            vertical = all(rect[3] - rect[1] > rect[2] - rect[0] for rect in rects)
            centres = sorted((rect[0] + rect[2]) / 2 if vertical else (rect[1] + rect[3]) / 2 for rect in rects)
            widths = sorted({round(min(rect[2] - rect[0], rect[3] - rect[1]), 3) for rect in rects})
            steps = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
            rows.append([f"``{name}``", layer, str(len(rects)), "vertical" if vertical else "horizontal",
                         ", ".join(f"{value:.2f}" for value in widths),
                         ", ".join(f"{value:.2f}" for value in steps) or "one",
                         f"{centres[0]:.2f}"])
    if rows:
        lines += table(f"Supply pins of ``{args.top}``",
                       ["net", "layer", "stripes", "direction", "width (um)", "pitch (um)", "first centre (um)"], rows)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"pins: {args.out}")


if __name__ == "__main__":
    main()
