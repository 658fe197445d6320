#!/usr/bin/env python3
"""Scan chain list of a layout after an ECO that put new registers into its chains."""

import argparse
import re
import sys


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def stitched_order(netlist):
    """Next register of each register, from the direct Q to SCD wiring of the stitched netlist."""
    text = open(netlist).read()
    reader = {}
    output = {}
    for body_name, body in re.findall(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", body, re.S)}
        name = plain(body_name)
        if "SCD" in pins:
            reader[pins["SCD"]] = name
        if "Q" in pins:
            output[name] = pins["Q"]
    return {name: reader.get(net) for name, net in output.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list of the start layout")
    parser.add_argument("--stitched", required=True, help="netlist of the start layout's scan stitching")
    parser.add_argument("--insertions", required=True, help="lines 'NEW after ANCHOR' from the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [line for line in open(args.chains).read().splitlines() if line.strip()]
    last = {}
    for index, line in enumerate(lines):
        match = re.match(r"chain \d+ clock \S+ \w+ flops \d+ first \S+ last (\S+)$", line)
        if not match:
            sys.exit(f"unread chain line: {line}")
        last[plain(match.group(1))] = index

    following = stitched_order(args.stitched)
    anchors = {}
    for line in open(args.insertions).read().splitlines():
        match = re.match(r"(\S+) after (\S+)$", line.strip())
        if not match:
            sys.exit(f"unread insertion line: {line}")
        anchors[plain(match.group(1))] = plain(match.group(2))

    for new, anchor in anchors.items():
        while anchor in anchors:
            anchor = anchors[anchor]
        name = anchor
        steps = 0
        while name not in last:
            if name not in following:
                sys.exit(f"{anchor} is not a stitched scan register")
            name = following[name]
            steps += 1
            if name is None or steps > len(following):
                sys.exit(f"the chain after {anchor} reaches no chain end")
        index = last[name]
        count = int(re.search(r"flops (\d+)", lines[index]).group(1))
        lines[index] = re.sub(r"flops \d+", f"flops {count + 1}", lines[index])
        print(f"{new}: chain {lines[index].split()[1]}, now {count + 1} registers")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
