#!/usr/bin/env python3
"""scan_en timed as a shift mode input across both levels, from one report per corner."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_result import CannotRun, cannot_run, need, write
from gate_netlist import read_liberty, read_verilog
from netlist_trees import Cone, Design, signal_classifier

KINDS = ("flop", "gate")
CHECKS = ("setup", "hold")
EDGES = ("fall", "rise")
NAMES = {"flop": "scan flops", "gate": "clock gates"}
NUMBER = r"-?\d+\.\d+"

LINES = {
    "mode": r"mode (\S+)",
    "corner": r"corner (\S+)",
    "netlists": r"netlists (.+)",
    "sdc": r"sdc (.+)",
    "parasitics": r"parasitics (.+)",
    "unannotated_drivers": r"unannotated_drivers (\d+)",
    "partially_unannotated_drivers": r"partially_unannotated_drivers (\d+)",
    "cells": r"cells (flop|gate) (\S+) (\d+)",
    "timed": r"timed (setup|hold) (fall|rise) (flop|gate) (\S+) (\d+)",
    "untimed": r"untimed (setup|hold) (fall|rise) (flop|gate) (\S+) (\S+)",
    "worst": rf"worst (setup|hold) (fall|rise) (flop|gate) (\S+) ({NUMBER}) (\S+) (\S+) (\d+) ({NUMBER})",
    "other": r"other (setup|hold) (fall|rise) (\d+)",
    "other_end": rf"other_end (setup|hold) (fall|rise) (\S+) ({NUMBER})",
    "cross_clock": r"cross_clock (setup|hold) (fall|rise) (\d+)",
    "clock": r"clock (setup|hold) (fall|rise) (\S+) (\d+)",
    "wns": rf"wns (setup|hold) (fall|rise) ({NUMBER})",
    "tree_logic": r"tree_logic (\S+) (\S+)",
    "tree_unannotated": r"tree_unannotated (\S+) (\S+)",
    "tree_drivers": r"tree_drivers (\d+)",
    "tree_master": r"tree_master (\S+) (\d+)",
    "sce": rf"sce (\S+) (\d+|none) ({NUMBER}|none)",
}
SINGLE = ("mode", "corner", "netlists", "sdc", "parasitics", "unannotated_drivers", "partially_unannotated_drivers", "tree_drivers")


def kind_of(master):
    if master.startswith("sg13g2_sdf"):
        return "flop"
    if master.startswith("sg13g2_slgcp"):
        return "gate"
    if master.startswith("sg13g2_lgcp"):
        return "gate_without_test_enable"
    if re.match(r"sg13g2_(dfrbp|dlh|dll)", master):
        return "register_without_scan"
    return None


def module_masters(path, module):
    text = open(need(path)).read()
    body = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise CannotRun(f"no module {module} in {path}")
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body.group(1), re.M)


def netlist_counts(top_netlist, top, block_netlist, block):
    """Expected SCE pins by scope (the top, then each partition instance), counted in the netlists"""
    top_cells = module_masters(top_netlist, top)
    block_cells = module_masters(block_netlist, block)
    partitions = [name.lstrip("\\") for master, name in top_cells if master == block]
    if not partitions:
        raise CannotRun(f"no instance of {block} in {top_netlist}")
    top_kinds = Counter(kind_of(master) for master, _ in top_cells)
    block_kinds = Counter(kind_of(master) for master, _ in block_cells)
    counts = {"top": top_kinds}
    counts.update({partition: block_kinds for partition in partitions})
    return counts


def fanout_limit(paths):
    limits = [int(value) for path in paths for value in re.findall(r"^\s*default_max_fanout\s*:\s*(\d+)", Path(path).read_text(), re.M)]
    if not limits:
        raise CannotRun(f"no default_max_fanout in {', '.join(paths)}")
    return min(limits)


def least_drivers(loads, fanout):
    """Fewest drivers over the loads: ceil(loads / fanout^k) at level k, down to the level of one driver"""
    total = 0
    level = loads
    while level > 1 or (level == 1 and total == 0):
        level = -(-level // fanout)
        total += level
    return total


def scan_enable_trees(top_netlist, top, block_netlist, block, cells):
    """The tree of each level from its scan_en port: SCE pins, partition pins and cells on a path to them"""

    def scan_enable_pin(master, cell, pin):
        return "enable" if pin == "SCE" and (cell["flop"] or cell["clock_gate"]) else None

    modules = read_verilog(need(block_netlist))
    modules.update(read_verilog(need(top_netlist)))
    design = Design(modules, cells)
    trees = {}
    for level in (top, block):
        if "scan_en" not in modules.get(level, {}).get("ports", {}):
            raise CannotRun(f"no module {level} with a port scan_en in the netlists")
        cone = Cone(design, level, "scan_en", signal_classifier(scan_enable_pin, [block]))
        enables = sum(kind == "enable" for *_, kind, _ in cone.ends)
        partition_pins = sum(kind == "partition scan_en" for *_, kind, _ in cone.loads)
        trees[level] = (enables, partition_pins, len(cone.reaching({"enable", "partition scan_en"})))
    return trees


def read_report(path):
    report = {"cells": {}, "timed": {}, "untimed": defaultdict(list), "worst": {}, "other": {}, "other_end": [],
              "cross_clock": {}, "clock": defaultdict(dict), "wns": {}, "tree_logic": [], "tree_unannotated": [],
              "tree_master": {}, "sce": []}
    for number, line in enumerate(open(need(path)).read().splitlines(), 1):
        key = line.split(" ", 1)[0]
        found = re.fullmatch(LINES[key], line) if key in LINES else None
        if not found:
            raise CannotRun(f"unread line {number} in {path}: {line}")
        values = found.groups()
        if key in SINGLE:
            if key in report:
                raise CannotRun(f"{path} repeats {key}")
            report[key] = values[0]
        elif key == "cells":
            report["cells"][values[:2]] = int(values[2])
        elif key == "timed":
            report["timed"][values[:4]] = int(values[4])
        elif key == "untimed":
            report["untimed"][values[:4]].append(values[4])
        elif key == "worst":
            check, edge, kind, scope, slack, pin, clock, stages, slew = values
            report["worst"][(check, edge, kind, scope)] = (float(slack), pin, clock, int(stages), float(slew))
        elif key in ("other", "cross_clock"):
            report[key][values[:2]] = int(values[2])
        elif key == "other_end":
            report["other_end"].append((values[0], values[1], values[2], float(values[3])))
        elif key == "clock":
            report["clock"][values[:2]][values[2]] = int(values[3])
        elif key == "wns":
            report["wns"][values[:2]] = float(values[2])
        elif key == "tree_master":
            report["tree_master"][values[0]] = int(values[1])
        elif key == "sce":
            pin, stages, slew = values
            report["sce"].append((pin, None if stages == "none" else int(stages), None if slew == "none" else float(slew)))
        else:
            report[key].append(values)

    missing = [key for key in SINGLE if key not in report]
    scopes = sorted({scope for _, scope in report["cells"]})
    for check in CHECKS:
        for edge in EDGES:
            missing += [f"{key} {check} {edge}" for key in ("other", "cross_clock", "clock") if (check, edge) not in report[key]]
            missing += [f"timed {check} {edge} {kind} {scope}" for kind in KINDS for scope in scopes
                        if (check, edge, kind, scope) not in report["timed"]]
    if not scopes:
        missing.append("cells")
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    for group, count in report["timed"].items():
        cells = report["cells"].get(group[2:])
        if cells is None or len(report["untimed"][group]) != cells - count:
            raise CannotRun(f"{path}: {' '.join(group)} counts {count} timed of {cells} cells "
                            f"but lists {len(report['untimed'][group])} untimed")
    if sum(report["tree_master"].values()) != int(report["tree_drivers"]):
        raise CannotRun(f"{path}: the tree's cells by master do not add up to tree_drivers")
    if len(report["sce"]) != sum(report["cells"].values()):
        raise CannotRun(f"{path} gives stages and slew of {len(report['sce'])} SCE pins of {sum(report['cells'].values())}")
    return report


def scope_name(scope):
    return "the top" if scope == "top" else "the partitions"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report of scripts/scan_enable.tcl per corner")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top", default="srx_top")
    parser.add_argument("--block", default="srx_chan")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--max-stages", type=int, help="most cells from scan_en to any SCE pin")
    parser.add_argument("--max-slew", type=float, help="worst SCE slew in ns, at the slew corner")
    parser.add_argument("--slew-corner", default="slow")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro libraries")
    parser.add_argument("--max-tree-ratio", type=float,
                        help="most tree cells over the top and every partition instance, as a multiple of the fewest that the fanout limit allows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = f"scan_en timed from shift to capture, flat over {args.top} with every {args.block} instance"

    inputs = list(args.reports) + [args.block_netlist, args.top_netlist] + args.liberty
    try:
        expected = netlist_counts(args.top_netlist, args.top, args.block_netlist, args.block)
        reports = [read_report(path) for path in args.reports]
        fanout = fanout_limit([need(path) for path in args.liberty])
        level_trees = scan_enable_trees(args.top_netlist, args.top, args.block_netlist, args.block, read_liberty(args.liberty))
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)
    absent = [corner for corner in args.corners if corner not in [report["corner"] for report in reports]]
    if absent:
        return cannot_run(args.out, title, f"no report of the {', '.join(absent)} corner", inputs)
    other_modes = [f"{report['mode']} at {report['corner']}" for report in reports if report["mode"] != "shift"]
    if other_modes:
        return cannot_run(args.out, title, f"reports of another mode than shift: {', '.join(other_modes)}", inputs)

    figures = []
    notes = []
    passed = True
    partitions = sorted(scope for scope in expected if scope != "top")

    # floor of each tree under the fanout limit
    trees = [("top", level_trees[args.top])] + [(partition, level_trees[args.block]) for partition in partitions]
    floors = [least_drivers(enables + partition_pins, fanout) for _, (enables, partition_pins, _) in trees]
    tree_figures = []
    for (scope, (enables, partition_pins, cells)), tree_floor in zip(trees, floors):
        loads = f"{enables + partition_pins} loads ({enables} SCE pins" + (f", {partition_pins} partition pins)" if partition_pins else ")")
        tree_bound = f", bound {args.max_tree_ratio * tree_floor:.1f}" if args.max_tree_ratio is not None else ""
        tree_figures.append(f"scan_en tree of {'the top' if scope == 'top' else scope}: {loads}, floor {tree_floor} cells{tree_bound}, {cells} cells")
    tree_loads = sum(enables + partition_pins for _, (enables, partition_pins, _) in trees)
    tree_cells = sum(cells for _, (_, _, cells) in trees)
    floor = sum(floors)
    bound = round(args.max_tree_ratio * floor, 6) if args.max_tree_ratio is not None else None
    tree_figures.append(f"scan_en trees in total: {tree_loads} loads, floor {floor} cells at a fanout of {fanout}"
                        + (f", bound {bound:.1f}" if bound is not None else "") + f", {tree_cells} cells")

    for kind in ("gate_without_test_enable", "register_without_scan"):
        for scope, counts in expected.items():
            if counts[kind]:
                notes.append(f"{counts[kind]} {kind.replace('_', ' ')}s in {scope}, so without a scan enable to time")
                passed &= kind != "gate_without_test_enable"

    for report in reports:
        corner = report["corner"]
        scopes = sorted({scope for _, scope in report["cells"]})
        if scopes != sorted(expected):
            notes.append(f"{corner}: the timer's scopes {', '.join(scopes)} differ from the netlists' {', '.join(sorted(expected))}")
            passed = False
            continue

        # slack on each edge of scan_en
        wns = {}
        for check in CHECKS:
            edges = {edge: report["wns"].get((check, edge)) for edge in EDGES}
            for edge, slack in edges.items():
                if slack is None:
                    notes.append(f"{corner}: no {check} path from the {edge} of scan_en")
                    passed = False
                else:
                    passed &= slack >= 0
            known = [slack for slack in edges.values() if slack is not None]
            wns[check] = (f"{min(known):.3f} ns" if known else "none") + " (scan_en " + ", ".join(
                f"{edge} {'none' if slack is None else f'{slack:.3f}'}" for edge, slack in edges.items()) + ")"
        figures.append(f"{corner}: setup WNS {wns['setup']}, hold WNS {wns['hold']}")

        # worst path at each level to a scan flop and to a clock gate
        for check in CHECKS:
            parts = []
            for kind in KINDS:
                for level in ("top", "partitions"):
                    worst = [(values, edge, scope) for (c, edge, k, scope), values in report["worst"].items()
                             if c == check and k == kind and (scope == "top") == (level == "top")]
                    if not worst:
                        parts.append(f"{NAMES[kind]} of {scope_name(level)} none")
                        continue
                    (slack, pin, clock, stages, slew), edge, _ = min(worst, key=lambda item: item[0][0])
                    parts.append(f"{NAMES[kind]} of {scope_name(level)} {slack:.3f} ns at {pin} "
                                 f"({clock}, scan_en {edge}, {stages} stage{'s' if stages != 1 else ''}, end slew {slew:.3f} ns)")
            figures.append(f"{corner}, worst {check}: " + "; ".join(parts))
        unbuffered = sorted({values[1] for values in report["worst"].values() if values[3] == 0 or values[4] <= 0})
        if unbuffered:
            notes.append(f"{corner}: worst paths without a cell or slew on the scan_en net, so not through its tree: {', '.join(unbuffered)}")
            passed = False

        # endpoints against the netlists' counts
        mismatch = [f"{count} {NAMES[kind]} in {scope} where the netlist has {expected[scope][kind]}"
                    for (kind, scope), count in report["cells"].items() if count != expected[scope][kind]]
        if mismatch:
            notes.append(f"{corner}: the timer found {', '.join(mismatch)}")
            passed = False
        least = {}
        for kind in KINDS:
            for scope in scopes:
                least[(kind, scope)] = min(report["timed"][(check, edge, kind, scope)] for check in CHECKS for edge in EDGES)
        parts = []
        for kind in KINDS:
            top_count, top_total = least[(kind, "top")], expected["top"][kind]
            block_count = sum(least[(kind, scope)] for scope in partitions)
            block_each = expected[partitions[0]][kind]
            parts.append(f"{top_count + block_count} of {top_total + len(partitions) * block_each} {NAMES[kind]} "
                         f"(top {top_count} of {top_total}, partitions {block_count} of {len(partitions)} x {block_each})")
        clocks = ", ".join(f"{count} on {clock}" for clock, count in sorted(report["clock"][("setup", "fall")].items()))
        figures.append(f"{corner}: SCE pins timed for setup and hold on both edges, against the netlists: {' and '.join(parts)}; "
                       f"{clocks}")
        untimed = sorted({pin for pins in report["untimed"].values() for pin in pins})
        if untimed:
            listed = ", ".join(untimed[:8]) + (f" and {len(untimed) - 8} more" if len(untimed) > 8 else "")
            notes.append(f"{corner}: {len(untimed)} of the SCE pins untimed from scan_en: {listed}")
            passed = False

        others = sum(report["other"].values())
        if others:
            listed = ", ".join(f"{pin} ({check}, {edge}, {slack:.3f} ns)" for check, edge, pin, slack in report["other_end"][:8])
            notes.append(f"{corner}: scan_en also reaches endpoints other than SCE pins: {listed}")
        crossing = sum(report["cross_clock"].values())
        if crossing:
            notes.append(f"{corner}: {crossing} scan_en paths launched on one shift clock and captured on the other, "
                         "so the exception between the clocks matched nothing")
            passed = False

        # cells and slew from scan_en to each SCE pin
        staged = [(stages, pin) for pin, stages, _ in report["sce"] if stages is not None]
        slewed = [(slew, pin) for pin, _, slew in report["sce"] if slew is not None]
        if staged and slewed:
            most, most_pin = max(staged)
            worst_slew, slew_pin = max(slewed)
            stage_text = f"{corner}: at most {most} cells from scan_en to an SCE pin ({most_pin})"
            slew_text = f"{corner}: worst SCE slew {worst_slew:.3f} ns ({slew_pin})"
            if args.max_stages is not None:
                over = sum(stages > args.max_stages for stages, _ in staged)
                stage_text += f", {over} of {len(staged)} pins over {args.max_stages} cells"
                if over:
                    notes.append(f"{corner}: {most} cells from scan_en to {most_pin}, over the bound of {args.max_stages}")
                    passed = False
            if args.max_slew is not None and corner == args.slew_corner:
                over = sum(slew > args.max_slew for slew, _ in slewed)
                slew_text += f", {over} of {len(slewed)} pins over {args.max_slew} ns"
                if over:
                    notes.append(f"{corner}: SCE slew {worst_slew:.3f} ns at {slew_pin}, over the bound of {args.max_slew} ns")
                    passed = False
            figures += [stage_text, slew_text]
        else:
            notes.append(f"{corner}: no SCE pin with its cell count and slew")
            passed = False

        # the tree itself
        masters = ", ".join(f"{count} {master}" for master, count in sorted(report["tree_master"].items()))
        figures.append(f"{corner}: scan_en tree of {report['tree_drivers']} cells on the timed paths ({masters})")
        if int(report["tree_drivers"]) != tree_cells:
            notes.append(f"{corner}: {report['tree_drivers']} tree cells on the timed paths where the netlists' trees hold {tree_cells}")
            passed = False
        if bound is not None and int(report["tree_drivers"]) > bound:
            notes.append(f"{corner}: {report['tree_drivers']} tree cells, over the bound of {bound:.1f}, "
                         f"{args.max_tree_ratio:.2f} times the floor of {floor} at a fanout of {fanout}")
            passed = False
        if int(report["tree_drivers"]) == 0:
            notes.append(f"{corner}: no cell between scan_en and its endpoints")
            passed = False
        if report["tree_unannotated"]:
            listed = ", ".join(name for _, name in report["tree_unannotated"][:8])
            notes.append(f"{corner}: {len(report['tree_unannotated'])} drivers of the scan_en tree without SPEF values: {listed}")
            passed = False
        if report["tree_logic"]:
            listed = ", ".join(f"{name} ({master})" for name, master in report["tree_logic"])
            notes.append(f"{corner}: {len(report['tree_logic'])} cells other than buffers and inverters on the scan_en paths: {listed}")
        elsewhere = int(report["unannotated_drivers"]) + int(report["partially_unannotated_drivers"]) - len(report["tree_unannotated"])
        if elsewhere:
            notes.append(f"{corner}: {elsewhere} drivers outside the scan_en tree without full SPEF values, which the flat timing check judges")
        if report["parasitics"].startswith("none"):
            notes.append(f"{corner}: parasitics {report['parasitics']}, so the figures are not sign-off figures")
            passed = False
        for item in ("netlists", "sdc", "parasitics"):
            inputs.extend(word.rstrip(",") for word in report[item].split() if "/" in word)

    figures += tree_figures
    inputs = list(dict.fromkeys(inputs))
    limit = ("scan_en at 40% of the shift period from the mean clock arrival, setup and hold WNS at least 0 ns on both of its edges "
             "at every corner, every scan flop's and clock gate's SCE timed from it through its extracted tree")
    bounds = []
    if args.max_stages is not None:
        bounds.append(f"at most {args.max_stages} cells from scan_en to any SCE pin")
    if args.max_slew is not None:
        bounds.append(f"SCE slew at most {args.max_slew} ns at the {args.slew_corner} corner")
    if bound is not None:
        bounds.append(f"tree cells at most {args.max_tree_ratio:.2f} times the fewest that a fanout of {fanout} allows for the loads, "
                      "summed over the top and every partition instance")
    if bounds:
        limit += ", " + ", ".join(bounds)
        notes.append("the cells to an SCE pin are those whose output lies on its longest timed path from scan_en, "
                     "found among the worst setup and hold paths from both edges, without the SCE pin's own cell")
        notes.append("tree cells are the cells whose output lies on any of those paths, counted once in the top "
                     "and once in each partition instance")
    notes.append("the loads of a tree are the SCE pins of scan flops and clock gates that it reaches and, at the top, the partitions' "
                 "scan_en pins, whose buffers belong to the partitions' own trees. Antenna diodes and other pins are not loads")
    notes.append("a tree's cells are those on a path from its level's scan_en port to its loads in that level's netlist, and "
                 "their sum over the top and every partition instance must equal the tree cells on the timed paths")
    notes.append(f"the floor of a tree of N loads is the sum of ceil(N / {fanout}^k) over its levels k = 1, 2, ... down to the level "
                 f"of one driver, the port's buffer, with the library's default_max_fanout of {fanout}")
    return write(args.out, title, figures, limit, passed, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
