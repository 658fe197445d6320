#!/usr/bin/env python3
"""Setup and hold across both levels, from one report per mode and corner."""

import argparse
import sys

from check_result import CannotRun, cannot_run, need, write

KEYS = ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns", "unannotated_drivers", "partially_unannotated_drivers")


def read_report(path):
    values = {}
    for line in open(need(path)).read().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report of scripts/flat_timing.tcl per mode and corner")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "flat timing of srx_top with every srx_chan instance"

    try:
        reports = [read_report(path) for path in args.reports]
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, args.reports)
    covered = {(report["mode"], report["corner"]) for report in reports}
    absent = [f"{mode} at {corner}" for mode in args.modes for corner in args.corners if (mode, corner) not in covered]
    if absent:
        return cannot_run(args.out, title, f"no report of {', '.join(absent)}", args.reports)

    figures = []
    notes = []
    passed = True
    inputs = list(args.reports)
    for report in reports:
        where = f"{report['mode']}, {report['corner']}"
        setup, hold = float(report["setup_wns_ns"]), float(report["hold_wns_ns"])
        figures.append(f"{where}: setup WNS {setup:.3f} ns, TNS {float(report['setup_tns_ns']):.3f} ns; "
                       f"hold WNS {hold:.3f} ns, TNS {float(report['hold_tns_ns']):.3f} ns")
        passed &= setup >= 0 and hold >= 0
        if report["parasitics"].startswith("none"):
            notes.append(f"{where}: parasitics {report['parasitics']}, so the figures are not sign-off figures")
            passed = False
        unannotated = int(report["unannotated_drivers"]) + int(report["partially_unannotated_drivers"])
        if unannotated and not report["parasitics"].startswith("none"):
            notes.append(f"{where}: {unannotated} drivers without SPEF values")
            passed = False
        for item in ("netlists", "sdc", "parasitics"):
            inputs.extend(word.rstrip(",") for word in report[item].split() if "/" in word)
    inputs = list(dict.fromkeys(inputs))
    return write(args.out, title, figures, "setup and hold WNS at least 0 ns in every mode and corner, every driver annotated",
                 passed, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
