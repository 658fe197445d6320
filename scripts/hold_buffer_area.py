#!/usr/bin/env python3
"""Area of the cells that hold repair added, against the level's standard-cell area."""

import argparse
import re
import sys
from fnmatch import fnmatchcase

from check_result import CannotRun, cannot_run, need, write
from layout_def import read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, help="a level's final DEF, once per level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-names", default="hold[0-9]*", help="instance names that hold repair gives")
    parser.add_argument("--delay-cells", default="sg13g2_dlygate*", help="masters used only to add delay")
    parser.add_argument("--max-percent", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "hold-buffer area against standard-cell area"
    inputs = args.defs + args.lef

    try:
        _, vias, macros = read_lef([need(path) for path in args.lef])
        levels = []
        for path in args.defs:
            design = read_def(need(path), vias, routing=False)
            name = re.search(r"^DESIGN\s+(\S+)", open(path).read(4096), re.M)
            cells = named = delay = 0.0
            count = 0
            for instance, comp in design["components"].items():
                master = macros.get(comp["master"])
                if master is None:
                    raise CannotRun(f"no LEF view of {comp['master']}")
                if master["class"] != "CORE":
                    continue
                area = master["width"] * master["height"]
                cells += area
                if fnmatchcase(instance, args.hold_names):
                    named += area
                    count += 1
                elif fnmatchcase(comp["master"], args.delay_cells):
                    delay += area
                    count += 1
            if cells == 0:
                raise CannotRun(f"no standard cell in {path}")
            levels.append((name.group(1) if name else path, cells, named, delay, count))
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    figures = []
    passed = True
    for name, cells, named, delay, count in levels:
        share = 100.0 * (named + delay) / cells
        passed &= share < args.max_percent
        figures.append(f"{name}: {named + delay:.1f} um2 in {count} cells ({named:.1f} named by hold repair, "
                       f"{delay:.1f} in other delay cells) of {cells:.1f} um2, {share:.2f}%")
    notes = [f"hold cells are instances named {args.hold_names} and every {args.delay_cells} cell, "
             "which synthesis never uses; cell area is every LEF class CORE cell, without fill, decap and macros"]
    return write(args.out, title, figures, f"under {args.max_percent:g}% in each level", passed, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
