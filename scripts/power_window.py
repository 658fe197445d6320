#!/usr/bin/env python3
"""Window of a bench run to trace for power, and the span that its value-change dump covers."""

import argparse
import re
import sys
from pathlib import Path

CODE_PERIOD_NS = 100000.0


def figure(log, name):
    found = re.findall(rf"^FIGURE {name} (\S+)$", Path(log).read_text(), re.M)
    if len(found) != 1:
        sys.exit(f"{log}: {len(found)} lines of FIGURE {name}")
    return float(found[0])


def window(args):
    text = Path(args.log).read_text()
    last = [line for line in text.splitlines() if line and not line.startswith("- ")][-1:]
    if last != ["BENCH PASS"] or "BENCH FAIL" in text:
        sys.exit(f"{args.log}: the {args.run} run did not pass")
    start = figure(args.log, f"{args.run}_start_ns")
    end = figure(args.log, f"{args.run}_end_ns")
    periods = round((end - start) / CODE_PERIOD_NS)
    if periods < 1 or abs(end - start - periods * CODE_PERIOD_NS) > 0.01 * CODE_PERIOD_NS * periods:
        sys.exit(f"{args.log}: the window {start:.0f} to {end:.0f} ns is not whole code periods")

    # the last periods of the window, where the loops have settled
    used = min(periods, args.periods) if args.periods else periods
    start = end - used * (end - start) / periods
    print(f"{start:.0f} {end:.0f} {used} {periods}")


def span(args):
    size = Path(args.vcd).stat().st_size
    head = []
    with open(args.vcd, "rb") as dump:
        for line in dump:
            head.append(line.decode(errors="replace"))
            if line.startswith(b"#"):
                break
        dump.seek(max(0, size - (1 << 20)))
        tail = dump.read().decode(errors="replace")
    head = "".join(head)
    scale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", head)
    first = re.search(r"^#(\d+)$", head, re.M)
    last = re.findall(r"^#(\d+)$", tail, re.M)
    if not (scale and first and last):
        sys.exit(f"{args.vcd}: no timescale or no time step")
    unit_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    first_ns, last_ns = int(first.group(1)) * unit_ns, int(last[-1]) * unit_ns
    if abs(first_ns - args.from_ns) > 1.0 or last_ns > args.to_ns + 1.0 or last_ns < args.to_ns - 10.0:
        sys.exit(f"{args.vcd}: covers {first_ns:.0f} to {last_ns:.0f} ns, not {args.from_ns:.0f} to {args.to_ns:.0f} ns")
    Path(args.out).write_text(f"{args.run} {args.from_ns:.0f} {args.to_ns:.0f} {args.periods} {args.of} {size}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("window", help="print start, end, periods used and periods of the bench's window")
    one.add_argument("--log", required=True)
    one.add_argument("--run", required=True, choices=("idle", "workload"))
    one.add_argument("--periods", type=int, default=0, help="at most this many code periods, 0 for all")
    two = commands.add_parser("span", help="check that a dump covers the window and note it")
    two.add_argument("--vcd", required=True)
    two.add_argument("--run", required=True)
    two.add_argument("--from-ns", type=float, required=True)
    two.add_argument("--to-ns", type=float, required=True)
    two.add_argument("--periods", type=int, required=True)
    two.add_argument("--of", type=int, required=True)
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    window(args) if args.command == "window" else span(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
