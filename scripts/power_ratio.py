#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from two power reports of scripts/power_activity.tcl."""

import argparse
import re
import sys

from check_result import CannotRun, cannot_run, need, write

KEYS = ("activity", "corner", "parasitics", "registers", "gates", "ports", "macro_pins", "macro_w", "pad_w", "total_w")


def read_report(path):
    values = {}
    for line in open(need(path)).read().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    values["cells_w"] = float(values["total_w"]) - float(values["macro_w"]) - float(values["pad_w"])
    return values


def share(pair):
    found, total = map(int, pair.split())
    return 100.0 * found / total if total else 0.0, found, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--bench-log", action="append", default=[], help="the bench runs whose windows were traced")
    parser.add_argument("--max-percent", type=float, required=True)
    parser.add_argument("--min-annotated", type=float, required=True, help="least share of registers and gates given RTL activity")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "idle against full-load standard-cell power (estimate)"
    inputs = [args.idle, args.workload] + args.bench_log

    try:
        idle = read_report(args.idle)
        workload = read_report(args.workload)
        for log in args.bench_log:
            text = open(need(log)).read()
            if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
                raise CannotRun(f"{log} is not a passing bench run")
        if workload["cells_w"] <= 0:
            raise CannotRun("no full-load power")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    ratio = 100.0 * idle["cells_w"] / workload["cells_w"]
    figures = [f"idle {idle['cells_w'] * 1e3:.3f} mW, full load {workload['cells_w'] * 1e3:.3f} mW, ratio {ratio:.1f}%"]
    passed = ratio <= args.max_percent
    notes = [f"{idle['corner']} corner, standard cells only (macros and pads left out); "
             "activity of the RTL bench mapped to the netlist by register names, so the figure is an estimate"]
    for name, report in (("idle", idle), ("full load", workload)):
        registers, gates = share(report["registers"]), share(report["gates"])
        figures.append(f"{name}: {registers[1]} of {registers[2]} registers ({registers[0]:.1f}%) and {gates[1]} of {gates[2]} "
                       f"clock gates ({gates[0]:.1f}%) from {report['activity']}, other nets propagated by the timer")
        if registers[0] < args.min_annotated or gates[0] < args.min_annotated:
            passed = False
            notes.append(f"{name}: under {args.min_annotated:g}% of registers or gates took the RTL activity")
        if report["parasitics"].startswith("none"):
            passed = False
            notes.append(f"{name}: parasitics {report['parasitics']}, so wire loads are partly left out")
        inputs += [word.rstrip(",") for item in ("activity", "netlists", "sdc", "parasitics")
                   for word in report.get(item, "").split() if "/" in word]
    return write(args.out, title, figures, f"idle at most {args.max_percent:g}% of full load", passed,
                 list(dict.fromkeys(inputs)), notes)


if __name__ == "__main__":
    sys.exit(main())
