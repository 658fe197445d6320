#!/usr/bin/env python3
"""Cells on the core clock's paths in the final netlist against those that the clock tree stage wrote."""

import argparse
import sys
from collections import Counter

from check_result import CannotRun, cannot_run, need, write
from gate_netlist import read_liberty, read_verilog
from netlist_trees import Cone, Design, clock_classifier


def clock_network(path, level, clock, cells, blocks):
    modules = read_verilog(need(path))
    if level not in modules:
        raise CannotRun(f"no module {level} in {path}")
    if clock not in modules[level]["ports"]:
        raise CannotRun(f"{level} in {path} has no port {clock}")
    design = Design(modules, cells)
    cone = Cone(design, level, clock, clock_classifier(blocks))
    masters = {name: instance["cell"] for name, instance in modules[level]["instances"].items()}
    return cone, masters


def listed(items, count=10):
    items = list(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FINAL", "PLANNED"),
                        help="a level's module, its final netlist and the clock tree stage's netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="a partition master, whose clock pin ends the walk")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = f"{args.clock} tree cells in the final netlist against the clock tree stage, at each level"
    inputs = [path for _, final, planned in args.level for path in (final, planned)] + args.liberty

    try:
        cells = read_liberty([need(path) for path in args.liberty])
        levels = []
        for level, final, planned in args.level:
            final_cone, _ = clock_network(final, level, args.clock, cells, args.block)
            planned_cone, planned_masters = clock_network(planned, level, args.clock, cells, args.block)
            if not final_cone.cells or not final_cone.ends:
                raise CannotRun(f"{args.clock} of {level} in {final} reaches no cell or no clock pin")
            levels.append((level, final_cone, planned_cone, planned_masters))
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    figures = []
    notes = []
    passed = True
    for level, final, planned, planned_masters in levels:
        ends = Counter(kind for *_, kind, _ in final.ends)
        loads = Counter(kind for *_, kind, _ in final.loads)
        masters = Counter(final.cells.values())
        figures.append(f"{level}: {len(final.cells)} cells on the clock paths ("
                       + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + "), ending at "
                       + ", ".join(f"{count} {kind} clock pins" for kind, count in sorted(ends.items()))
                       + f", {loads['diode']} antenna diodes as loads")
        deepest = max(final.ends, key=lambda end: final.depth(end[4]))
        chain = final.chain(deepest[4])
        figures.append(f"{level}: deepest clock pin {deepest[0]}/{deepest[2]} below {len(chain)} cells ("
                       + " > ".join(f"{name} {final.cells[name]}" for name in chain) + ")")

        added = sorted(name for name in final.cells if name not in planned_masters)
        elsewhere = sorted(name for name in final.cells if name in planned_masters and name not in planned.cells)
        resized = sorted(name for name in final.cells if name in planned.cells and planned_masters[name] != final.cells[name])
        gone = sorted(name for name in planned.cells if name not in final.cells)
        changes = Counter(f"{planned_masters[name]} to {final.cells[name]}" for name in resized)
        figures.append(f"{level}: {len(planned.cells)} cells on the clock paths after the clock tree stage, "
                       f"{len(added)} added since, {len(elsewhere)} moved onto the clock since, {len(resized)} resized since, "
                       f"{len(gone)} gone since")
        if resized:
            notes.append(f"{level}: resized " + ", ".join(f"{count} {change}" for change, count in changes.most_common()))
        notes += [f"{level}: added: {name} ({final.cells[name]})" for name in added]
        notes += [f"{level}: on the clock only after the clock tree stage: {name} ({final.cells[name]})" for name in elsewhere]
        notes += [f"{level}: resized: {name} {planned_masters[name]} to {final.cells[name]}" for name in resized]
        notes += [f"{level}: gone: {name} ({planned.cells[name]})" for name in gone]
        passed &= not (added or elsewhere or resized or gone)
        if loads["other"]:
            notes.append(f"{level}: the clock also reaches pins other than clock pins: "
                         + listed(f"{name}/{pin} ({master})" for name, master, pin, kind, _ in final.loads if kind == "other"))
            passed = False

    limit = ("every cell on a path from the clock port to a register's, macro's or partition's clock pin is on the clock "
             "in the clock tree stage's netlist, by instance name, with the same master, and every cell on the clock there "
             "is still on it")
    notes.append("cells on the paths are buffers, inverters and clock gates (clock pin to GCLK), walked from the port; "
                 "antenna diodes are loads and a partition's clock pin ends the walk")
    return write(args.out, title, figures, limit, passed, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
