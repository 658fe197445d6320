#!/usr/bin/env python3
"""Cell count and area of a gate netlist, by the Liberty files that it was mapped to."""

import argparse
import math
import re
import sys
from pathlib import Path


def read_liberty(path):
    cells = {}
    name = None
    depth = 0
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if match and depth == 1:
            name = match.group(1)
            cells[name] = {"area": 0.0, "sequential": False, "gate": False}
        elif name:
            area = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if area and depth == 2:
                cells[name]["area"] = float(area.group(1))
            if re.match(r"\s*(ff|latch)\s*\(", line):
                cells[name]["sequential"] = True
            if "clock_gating_integrated_cell" in line:
                cells[name]["gate"] = True
        depth += line.count("{") - line.count("}")
        if depth <= 1:
            name = None
    if not cells:
        sys.exit(f"error: no cell found in {path}")
    return cells


def read_netlist(path, library):
    instances = {}
    unknown = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if not match or match.group(1) in keywords:
            continue
        master = match.group(1)
        if master not in library:
            unknown.add(master)
            continue
        instances[master] = instances.get(master, 0) + 1
    if unknown:
        sys.exit(f"error: {path} instantiates cells of no library given: {', '.join(sorted(unknown))}")
    if not instances:
        sys.exit(f"error: no instance found in {path}")
    return instances


def scan_twin(master, library):
    twin = re.sub(r"^sg13g2_dfrbp", "sg13g2_sdfrbp", master)
    return twin if twin != master and twin in library else None


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, cells and macros")
    parser.add_argument("--macro", action="append", default=[], help="master of a hard macro")
    parser.add_argument("--utilization", type=float, default=0.5)
    parser.add_argument("--aspect", type=float, default=960 / 1058.4, help="outline width over height")
    parser.add_argument("--margin", type=float, nargs=2, default=(0.0, 0.0), help="core margins, x and y")
    parser.add_argument("--out", help="report file; standard output if left out")
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        library.update(read_liberty(path))
    counts = read_netlist(args.netlist, library)

    groups = {"macros": [0, 0.0], "registers": [0, 0.0], "clock gates": [0, 0.0],
              "buffers": [0, 0.0], "ties": [0, 0.0], "logic": [0, 0.0]}
    scan_area = 0.0
    for master, count in counts.items():
        cell = library[master]
        if master in args.macro:
            group = "macros"
        elif cell["gate"]:
            group = "clock gates"
        elif cell["sequential"]:
            group = "registers"
            twin = scan_twin(master, library)
            scan_area += count * ((library[twin]["area"] if twin else cell["area"]) - cell["area"])
        elif re.search(r"_buf_\d+$", master):
            group = "buffers"
        elif re.search(r"_tie(hi|lo)$", master):
            group = "ties"
        else:
            group = "logic"
        groups[group][0] += count
        groups[group][1] += count * cell["area"]

    cells = sum(number for number, _ in groups.values())
    area = sum(value for _, value in groups.values())
    standard = cells - groups["macros"][0]
    lines = [f"netlist {args.netlist}", "", f"{'group':<14}{'cells':>9}{'area um2':>14}"]
    for name, (number, value) in groups.items():
        lines.append(f"{name:<14}{number:>9}{value:>14.1f}")
    lines.append(f"{'all':<14}{cells:>9}{area:>14.1f}")
    lines.append("")
    lines.append(f"standard cells {standard}, without buffers and ties {standard - groups['buffers'][0] - groups['ties'][0]}")
    lines.append(f"register share of standard cells {100.0 * groups['registers'][0] / max(standard, 1):.1f}%")
    lines.append(f"area once every register is a scan flop {area + scan_area:.1f} um2")

    core = (area + scan_area) / args.utilization
    height = math.sqrt(core / args.aspect)
    width = core / height
    die_width = snap(width + 2 * args.margin[0], 0.48)
    die_height = snap(height + 2 * args.margin[1], 18.9)
    lines.append(f"outline for {100 * args.utilization:.0f}% utilization with scan flops: "
                 f"{die_width:.2f} x {die_height:.2f} um")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
