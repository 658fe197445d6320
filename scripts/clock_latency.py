#!/usr/bin/env python3
"""Insertion delay and skew of the core clock at every register and macro clock pin, measured flat."""

import argparse
import sys

from check_result import CannotRun, cannot_run, need, write

KEYS = ("sink_pins", "register_pins", "macro_pins", "partition_pins", "latest_ns", "earliest_late_ns",
        "register_latest_ns", "register_earliest_late_ns", "earliest_early_ns", "parasitics")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of scripts/clock_latency.tcl")
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--target-insertion", type=float, help="the release's own bound, below the limit")
    parser.add_argument("--target-skew", type=float, help="the release's own bound, below the limit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "core_clk insertion delay and skew, flat across srx_top and every srx_chan instance"

    try:
        values = {}
        for line in open(need(args.report)).read().splitlines():
            key, _, value = line.partition(" ")
            values[key] = value.strip()
        missing = [key for key in KEYS if key not in values]
        if missing:
            raise CannotRun(f"{args.report} lacks {', '.join(missing)}")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, [args.report])

    latest, latest_pin = values["latest_ns"].split(maxsplit=1)
    earliest, earliest_pin = values["earliest_late_ns"].split(maxsplit=1)
    insertion = float(latest)
    skew = insertion - float(earliest)
    register_latest = float(values["register_latest_ns"].split()[0])
    register_earliest = float(values["register_earliest_late_ns"].split()[0])
    figures = [
        f"insertion delay {insertion:.3f} ns at {latest_pin}",
        f"skew {skew:.3f} ns, from {earliest} ns at {earliest_pin}",
        f"{values['sink_pins']} clock pins: {values['register_pins']} of registers and {values['macro_pins']} of macros, "
        f"{values['partition_pins']} of them in partitions",
        f"registers alone: insertion delay {register_latest:.3f} ns, skew {register_latest - register_earliest:.3f} ns "
        "(not judged)",
    ]
    notes = ["latest arrivals at the slow corner with the late derate of the committed SDC, over every clock pin "
             "of a register or macro that the clock reaches"]
    bounds = [("insertion delay", insertion, args.max_insertion, "limit"), ("skew", skew, args.max_skew, "limit"),
              ("insertion delay", insertion, args.target_insertion, "target"), ("skew", skew, args.target_skew, "target")]
    passed = True
    for name, value, bound, kind in bounds:
        if bound is not None and value > bound:
            notes.append(f"{name} {value:.3f} ns over the {kind} of {bound} ns")
            passed = False
    if int(values["partition_pins"]) == 0:
        notes.append("no partition register was reached")
        passed = False
    if int(values["macro_pins"]) == 0:
        notes.append("no macro clock pin was reached")
        passed = False
    if values["parasitics"].startswith("none"):
        notes.append(f"parasitics {values['parasitics']}, so the figures are not sign-off figures")
        passed = False
    inputs = [args.report] + [word.rstrip(",") for item in ("netlists", "sdc", "parasitics")
                              for word in values.get(item, "").split() if "/" in word]
    limit = f"insertion delay at most {args.max_insertion} ns and skew at most {args.max_skew} ns (specification)"
    if args.target_insertion is not None or args.target_skew is not None:
        limit += (f", insertion delay at most {args.target_insertion} ns and skew at most {args.target_skew} ns "
                  "(release target)")
    return write(args.out, title, figures, limit,
                 passed, list(dict.fromkeys(inputs)), notes)


if __name__ == "__main__":
    sys.exit(main())
