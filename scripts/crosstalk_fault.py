#!/usr/bin/env python3
"""Copy of an extraction with the coupling between two nets raised, a bad input for the crosstalk check."""

import argparse
import re
import sys
from pathlib import Path


def names(path):
    mapping = {}
    with open(path) as spef:
        inside = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                inside = True
                continue
            if inside:
                words = line.split()
                if not words:
                    continue
                if not re.fullmatch(r"\*\d+", words[0]):
                    break
                mapping[words[1].replace("\\", "")] = words[0]
    return mapping


def raise_coupling(source, target, victim, neighbour, value):
    mapping = names(source)
    keys = {}
    for net in (victim, neighbour):
        if net not in mapping:
            sys.exit(f"crosstalk_fault: {source} has no net {net}")
        keys[mapping[net]] = net
    lines = Path(source).read_text().splitlines(keepends=True)

    # a node of each net, from its first ground capacitance
    nodes = {}
    current = None
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"]:
            current = words[1] if words[1] in keys else None
            section = None
        elif words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
            section = words[0]
        elif current and section == "*CAP" and len(words) == 3 and current not in nodes:
            nodes[current] = words[1]
    if len(nodes) != 2:
        sys.exit(f"crosstalk_fault: no ground capacitance on {victim} or {neighbour}")

    # both nets gain the coupling in their totals and their *CAP sections, in the file's own unit
    output = []
    current = None
    section = None
    count = 0
    for line in lines:
        words = line.split()
        head = words[0] if words else ""
        if head == "*D_NET":
            current = words[1] if words[1] in keys else None
            section = None
            count = 0
            if current:
                line = f"*D_NET {current} {float(words[2]) + value:.9g}\n"
        elif current and head in ("*CONN", "*CAP", "*RES", "*END"):
            if section == "*CAP":
                other = nodes[next(key for key in keys if key != current)]
                output.append(f"{count + 1} {nodes[current]} {other} {value:.9g}\n")
            section = head
            if head == "*END":
                current = None
        elif current and section == "*CAP" and head.isdigit():
            count = int(head)
        output.append(line)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("".join(output))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--victim", required=True)
    parser.add_argument("--neighbour", required=True)
    parser.add_argument("--coupling", type=float, required=True, help="added coupling in the unit of *C_UNIT")
    parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()
    for source, target in args.spef:
        raise_coupling(source, target, args.victim, args.neighbour, args.coupling)
        print(f"crosstalk_fault: {args.victim} and {args.neighbour} gain {args.coupling:g} of coupling in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
