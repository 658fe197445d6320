#!/usr/bin/env python3
"""Writes two bad copies of a LEF abstract: one with a signal pin moved, one with an obstruction over a reserved track."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rules", required=True, help="rules.json of the level")
    parser.add_argument("--pin", required=True, help="the signal pin to move")
    parser.add_argument("--step", type=float, default=0.42, help="how far the pin moves along its edge, um")
    parser.add_argument("--out", required=True, help="folder for moved_pin.lef and reserved_obstruction.lef")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    rules = json.loads(Path(args.rules).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # one pin, every shape moved along the edge
    body = re.search(rf"^(\s*PIN\s+{re.escape(args.pin)}\s*\n)(.*?)(^\s*END\s+{re.escape(args.pin)}[ \t]*$)", text, re.M | re.S)
    if not body:
        sys.exit(f"fault: {args.lef} has no pin {args.pin}")

    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x1:.3f} {y1 + args.step:.3f} {x2:.3f} {y2 + args.step:.3f} ;"

    moved, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", move, body.group(2))
    if count == 0:
        sys.exit(f"fault: pin {args.pin} has no RECT")
    (out / "moved_pin.lef").write_text(text[:body.start(2)] + moved + text[body.end(2):])

    # A narrow Metal5 obstruction exactly on the tenth reserved track.
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    layer = re.search(rf"^(\s*OBS\s*\n(?:.*\n)*?\s*LAYER\s+{rules['reserved_layer']}\s*;\s*\n)", text, re.M)
    if not size or not layer:
        sys.exit(f"fault: {args.lef} has no SIZE or no {rules['reserved_layer']} obstruction")
    track = rules["reserved_offset"] + 10 * rules["reserved_period"]
    half = rules["reserved_width"] / 2
    planted = f"        RECT 0.000 {track - half:.3f} {float(size.group(1)):.3f} {track + half:.3f} ;\n"
    (out / "reserved_obstruction.lef").write_text(text[:layer.end()] + planted + text[layer.end():])
    print(f"fault: pin {args.pin} moved by {args.step} um, obstruction on the reserved track at y = {track:.3f} um, in {out}")


if __name__ == "__main__":
    main()
