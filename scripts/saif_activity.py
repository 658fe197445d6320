#!/usr/bin/env python3
"""Switching density and duty of every net of a SAIF file from the RTL bench, under one scope, as a flat table."""

import argparse
import re
import sys

from check_result import CannotRun


def read_saif(path, scope, window_ns):
    text = open(path).read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", text)
    if not scale:
        raise CannotRun(f"no TIMESCALE in {path}")
    unit_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    window = window_ns / unit_ns
    path_stack = []
    table = {}
    depth_of_instance = []
    depth = 0
    for token in re.finditer(r"\(INSTANCE\s+(\S+)|\(NET|\(\s*((?:\\.|[^\s()\\])+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)"
                             r"\s*\(TZ\s+\d+\)\s*\(TX\s+(\d+)\)\s*\(TB\s+\d+\)\s*\(TC\s+(\d+)\)\s*\)|\(|\)", text):
        if token.group(1):
            depth += 1
            path_stack.append(token.group(1))
            depth_of_instance.append(depth)
        elif token.group(2):
            name = token.group(2).replace("\\", "")
            full = ".".join(path_stack + [name])
            if not full.startswith(scope + "."):
                continue
            t1, toggles = int(token.group(4)), int(token.group(6))
            if t1 > window * 1.001:
                raise CannotRun(f"{full} is high for longer than the window")
            table[full[len(scope) + 1:]] = (toggles / window_ns, t1 / window)
        elif token.group(0) == "(" or token.group(0) == "(NET":
            depth += 1
        elif token.group(0) == ")":
            if depth_of_instance and depth_of_instance[-1] == depth:
                depth_of_instance.pop()
                path_stack.pop()
            depth -= 1
    if not table:
        raise CannotRun(f"no net under {scope} in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="the design's instance, as a dotted path")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        table = read_saif(args.saif, args.scope, args.to_ns - args.from_ns)
    except CannotRun as reason:
        print(f"FAIL, could not read the activity: {reason}")
        return 2
    with open(args.out, "w") as out:
        out.write(f"# {args.saif} {args.from_ns:.0f} ns to {args.to_ns:.0f} ns, transitions per ns, duty\n")
        for name in sorted(table):
            density, duty = table[name]
            out.write(f"{name} {density:.6g} {duty:.6g}\n")
    print(f"{args.out}: {len(table)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
