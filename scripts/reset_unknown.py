#!/usr/bin/env python3
"""Judges the four-state reset run: no control output of the top or of its partitions may be unknown once reset has acted."""

import argparse
import re
import sys

from check_result import CannotRun, cannot_run, need, write


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--sources", required=True, help="the simulator's file list")
    parser.add_argument("--min-cycles", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "control outputs of srx_top and its partitions known after reset, four-state RTL from X"

    try:
        text = open(need(args.log)).read()
        status = int(open(need(args.log + ".exit")).read().strip())
        sources = [line.strip() for line in open(need(args.sources)) if line.strip()]
        summary = re.search(r"^RESET_X checked (\d+) cycles, (\d+) outputs unknown$", text, re.M)
        if not summary:
            raise CannotRun(f"the simulation ended before its report ({args.log})")
        cycles, outputs = int(summary.group(1)), int(summary.group(2))
        if cycles < args.min_cycles:
            raise CannotRun(f"only {cycles} cycles were checked")
        rows = re.findall(r"^RESET_X output (\S+) unknown in (\d+) cycles, from (\S+) ns to (\S+) ns$", text, re.M)
        if len(rows) != outputs:
            raise CannotRun(f"{outputs} unknown outputs counted, {len(rows)} listed")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, [args.log, args.sources])

    figures = [f"{cycles} core cycles checked (both resets, then the ADC reset alone and the core reset alone), "
               f"{outputs} control outputs unknown"]
    figures += [f"{name} unknown in {count} cycles, from {first} ns to {last} ns" for name, count, first, last in rows]
    if status != 0:
        figures.append(f"the simulator exited with {status}, which an error or a failed assertion of the run gives")
    return write(args.out, title, figures,
                 "cfg_tready, meas_tvalid, meas_tlast, meas_tkeep and scan_out, and rpt_valid, rpt_last and pass_repl_valid of "
                 "u_chan0 to u_chan3, are 0 or 1 in every cycle from the third core cycle of reset on",
                 outputs == 0 and status == 0, [args.log] + sources, ["the simulator starts every register and memory unknown"])


if __name__ == "__main__":
    sys.exit(main())
