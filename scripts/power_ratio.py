#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the power reports of scripts/power_activity.tcl at each corner."""

import argparse
import re
import sys
from pathlib import Path

from check_result import CannotRun, cannot_run, need, write

KEYS = ("activity", "window", "corner", "parasitics", "pins", "macro_w", "pad_w", "total_w")
LIMIT_CORNER = "slow"


def read_report(path):
    values = {}
    for line in Path(need(path)).read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    try:
        values["cells_w"] = float(values["total_w"]) - float(values["macro_w"]) - float(values["pad_w"])
        found, total = map(int, values["pins"].split())
        run, start, end, used, periods, _ = values["window"].split()
        values["window"] = (run, float(start), float(end), int(used), int(periods))
    except ValueError as error:
        raise CannotRun(f"{path}: {error}")
    values["annotated"] = (100.0 * found / total if total else 0.0, found, total)
    return values


def check_bench_log(path):
    text = Path(need(path)).read_text()
    last = [line for line in text.splitlines() if line and not line.startswith("- ")][-1:]
    if last != ["BENCH PASS"] or "BENCH FAIL" in text:
        raise CannotRun(f"{path} is not a passing bench run")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="a report of one run at one corner")
    parser.add_argument("--bench-log", action="append", default=[], help="the gate-level bench runs that gave the windows")
    parser.add_argument("--span", action="append", default=[], help="the windows that the dumps cover")
    parser.add_argument("--start", required=True, help="the state that the gate-level runs start from")
    parser.add_argument("--max-percent", type=float, required=True)
    parser.add_argument("--min-annotated", type=float, required=True, help="least share of pins annotated from the dump")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "idle against full-load standard-cell power, gate-level activity"
    inputs = args.report + args.bench_log + args.span

    try:
        reports = {}
        for path in args.report:
            report = read_report(path)
            reports[(report["window"][0], report["corner"])] = report
        for log in args.bench_log:
            check_bench_log(log)
        for span in args.span:
            need(span)
        corners = sorted({corner for _, corner in reports}, key=lambda corner: corner != LIMIT_CORNER)
        if LIMIT_CORNER not in corners:
            raise CannotRun(f"no report at the {LIMIT_CORNER} corner")
        for corner in corners:
            for run in ("idle", "workload"):
                if (run, corner) not in reports:
                    raise CannotRun(f"no {run} report at the {corner} corner")
            if reports[("workload", corner)]["cells_w"] <= 0:
                raise CannotRun(f"no full-load power at the {corner} corner")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    figures = []
    notes = []
    passed = True
    for corner in corners:
        idle, workload = reports[("idle", corner)], reports[("workload", corner)]
        ratio = 100.0 * idle["cells_w"] / workload["cells_w"]
        figures.append(f"{corner} corner: idle {idle['cells_w'] * 1e3:.3f} mW, full load {workload['cells_w'] * 1e3:.3f} mW, "
                       f"ratio {ratio:.1f}%")
        if corner == LIMIT_CORNER and ratio > args.max_percent:
            passed = False
    for (run, corner), report in reports.items():
        share, found, total = report["annotated"]
        if share < args.min_annotated:
            passed = False
            notes.append(f"{run} at the {corner} corner: under {args.min_annotated:g}% of pins annotated from the dump")
        if report["parasitics"].startswith("none"):
            passed = False
            notes.append(f"{run} at the {corner} corner: parasitics {report['parasitics']}, so wire loads are partly left out")
        inputs += [word.rstrip(",") for item in ("netlists", "sdc", "parasitics")
                   for word in report.get(item, "").split() if "/" in word]
    for run in ("idle", "workload"):
        report = reports[(run, LIMIT_CORNER)]
        _, start, end, used, periods = report["window"]
        share, found, total = report["annotated"]
        figures.append(f"{run}: {start:.0f} to {end:.0f} ns, {used} of the bench's {periods} code periods, "
                       f"{found} of {total} pins annotated ({share:.2f}%)")

    notes.append(f"standard cells only (macros and pads left out); activity from the gate-level runs of the final netlists "
                 f"in the simulator, starting from {args.start}, read per net from their value-change dumps")
    if any(report["window"][3] < report["window"][4] for report in reports.values()):
        notes.append("a window shorter than the bench's takes its last whole code periods")
    return write(args.out, title, figures,
                 f"idle at most {args.max_percent:g}% of full load at the {LIMIT_CORNER} corner", passed,
                 list(dict.fromkeys(inputs)), notes)


if __name__ == "__main__":
    sys.exit(main())
