#!/usr/bin/env python3
"""Setup and hold across both levels, from one report per mode and corner."""

import argparse
import re
import sys

from check_result import CannotRun, cannot_run, need, write

KEYS = ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns", "unannotated_drivers", "partially_unannotated_drivers")


def read_report(path):
    values = {"drivers": []}
    for line in open(need(path)).read().splitlines():
        key, _, value = line.partition(" ")
        if key in ("unannotated_driver", "partially_unannotated_driver"):
            found = re.fullmatch(r"(\S+) loads (\d+)", value.strip())
            if not found:
                raise CannotRun(f"unread line in {path}: {line}")
            values["drivers"].append((key.replace("_driver", ""), found.group(1), int(found.group(2))))
            continue
        values[key] = value.strip()
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    for kind in ("unannotated", "partially_unannotated"):
        listed = sum(driver[0] == kind for driver in values["drivers"])
        if listed != int(values[f"{kind}_drivers"]):
            raise CannotRun(f"{path} counts {values[f'{kind}_drivers']} {kind} drivers but lists {listed}")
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
        # a driver without a load has no wire to extract and no timing to carry
        loaded = [driver for driver in report["drivers"] if driver[0] == "partially_unannotated" or driver[2] > 0]
        unloaded = [driver[1] for driver in report["drivers"] if driver not in loaded]
        if loaded and not report["parasitics"].startswith("none"):
            listed = ", ".join(f"{name} ({loads} loads)" for _, name, loads in loaded[:8])
            notes.append(f"{where}: {len(loaded)} drivers with a load without SPEF values: {listed}"
                         + (f" and {len(loaded) - 8} more" if len(loaded) > 8 else ""))
            passed = False
        if unloaded:
            spares = sum(1 for name in unloaded if name.split("/")[-2].startswith("spare_"))
            notes.append(f"{where}: {len(unloaded)} drivers without a load, so without a SPEF net, {spares} of them spare cells' outputs: "
                         + ", ".join(unloaded[:8]) + (f" and {len(unloaded) - 8} more" if len(unloaded) > 8 else ""))
        for item in ("netlists", "sdc", "parasitics"):
            inputs.extend(word.rstrip(",") for word in report[item].split() if "/" in word)
    inputs = list(dict.fromkeys(inputs))
    return write(args.out, title, figures, "setup and hold WNS at least 0 ns in every mode and corner, every driver with a load annotated",
                 passed, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
