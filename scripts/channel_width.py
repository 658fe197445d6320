#!/usr/bin/env python3
"""Plain channels between the top's partitions, and the routed partition's utilization, which the floorplan check measures, at most its target."""

import argparse
import re
import sys
from pathlib import Path

from check_result import CannotRun, cannot_run, need, write
from layout_def import place_rect, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--block", required=True, help="the partition's master")
    parser.add_argument("--utilization", required=True, help="output of the floorplan check on the partition's DEF")
    parser.add_argument("--max-channel", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "channels between partitions and partition utilization"
    inputs = [args.def_file, args.utilization] + args.lef

    try:
        _, vias, macros = read_lef([need(path) for path in args.lef])
        design = read_def(need(args.def_file), vias, routing=False)
        boxes = {}
        blocks = {}
        for name, comp in design["components"].items():
            master = macros.get(comp["master"])
            if master is None or not master["class"].startswith("BLOCK"):
                continue
            if comp["x"] is None:
                raise CannotRun(f"{name} is not placed")
            box = place_rect((0, 0, master["width"], master["height"]), comp["orient"], master["width"], master["height"],
                             comp["x"], comp["y"])
            (blocks if comp["master"] == args.block else boxes)[name] = box
        if len(blocks) < 2:
            raise CannotRun(f"{len(blocks)} instances of {args.block} in {args.def_file}")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    utilization = None
    views = None
    problem = None
    lines = open(args.utilization).read().splitlines() if Path(args.utilization).is_file() else []
    if lines and lines[0].strip().endswith(".def"):
        inputs.append(lines[0].strip())
    for line in lines:
        found = re.match(r"(pass|FAIL)\s+utilization ([\d.]+)% within ([\d.]+) points of ([\d.]+)%", line)
        if found:
            utilization = found.groups()
        listed = re.match(r"(pass|FAIL)\s+every placed master has a LEF view(.*)$", line)
        if listed:
            views = listed.groups()
    if utilization is None:
        problem = f"no utilization line in {args.utilization}"
    elif views is None:
        problem = f"no LEF view line in {args.utilization}"

    # A space between two partitions that face each other is a plain channel when no macro stands in it.
    channels = []
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = blocks[first], blocks[second]
            for axis in (0, 1):
                other = 1 - axis
                low, high = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                lower, upper = (a, b) if a[axis] < b[axis] else (b, a)
                gap = upper[axis] - lower[axis + 2]
                region = [0.0] * 4
                region[axis], region[axis + 2] = lower[axis + 2], upper[axis]
                region[other], region[other + 2] = low, high
                crowded = [name for name, box in boxes.items() if box[0] < region[2] and box[2] > region[0]
                           and box[1] < region[3] and box[3] > region[1]]
                if not crowded:
                    channels.append((first, second, "x" if axis == 0 else "y", gap))

    figures = [f"channel {first} to {second} along {axis}: {gap:.2f} um" for first, second, axis, gap in channels]
    if utilization:
        mark, value, tolerance, target = utilization
        mark = "pass" if float(value) <= float(target) else "FAIL"
        figures.append(f"{args.block} utilization {value}% of the core, at most {target}% after routing")
    else:
        mark = "FAIL"
        figures.append(f"{args.block} utilization could not be read: {problem}")
    if views:
        figures.append(f"{args.block} placed masters with a LEF view: " + ("every one" if views[0] == "pass" else f"not every one{views[1]}"))
    else:
        figures.append(f"{args.block} LEF views could not be read: no LEF view line in {args.utilization}")
    passed = bool(channels) and all(0 <= gap <= args.max_channel for *_, gap in channels) and mark == "pass" \
        and bool(views) and views[0] == "pass"
    notes = [] if channels else ["no plain channel found between the partitions"]
    status = write(args.out, title, figures, f"every plain channel at most {args.max_channel:g} um; routed utilization (cells and macros over the core) at most the target, "
                 "with a LEF view of every placed master",
                 passed, inputs, notes)
    return 2 if problem else status


if __name__ == "__main__":
    sys.exit(main())
