#!/usr/bin/env python3
"""Idle and full-load standard-cell power by part of the clock structure, for the top and one partition."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

from check_result import CannotRun, cannot_run, need, write
from gate_netlist import read_liberty, read_verilog

CLASSES = (
    ("trunk", "clock tree before the gates"),
    ("feed", "partition clock feed"),
    ("gate", "clock gates"),
    ("gated_tree", "gated clock buffers"),
    ("gated_flop", "gated flops"),
    ("free_tree", "leaf buffers of free-running flops"),
    ("free_flop", "free-running flops"),
    ("adc", "ADC clock tree and flops"),
    ("data", "data logic"),
    ("leakage", "leakage, all cells"),
)


def single_input(cell, pin):
    inputs = [name for name, data in cell["pins"].items() if data["direction"] == "input"]
    function = cell["pins"][pin]["function"]
    return len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'")


def classify(module, cells, roots, blocks):
    """Class of each cell in one module: the clock nets are traced from each root through buffers and gates."""
    loads = defaultdict(list)
    for name, instance in module["instances"].items():
        cell = cells.get(instance["cell"])
        for pin, nets in instance["pins"].items():
            if cell is None or cell["pins"].get(pin, {}).get("direction") != "output":
                for net in nets:
                    loads[net].append((name, pin))
    aliases = defaultdict(list)
    for left, right in module["assigns"]:
        aliases[right].append(left)

    classes = {}
    sinks = {}

    # walk one clock net and everything below it; returns the kinds of sink reached
    def walk(net, domain, gated, depth=0):
        if depth > 200:
            raise CannotRun(f"clock net {net} is nested too deep")
        reached = set()
        for alias in aliases.get(net, []):
            reached |= walk(alias, domain, gated, depth + 1)
        for name, pin in loads.get(net, []):
            instance = module["instances"][name]
            if instance["cell"] in blocks:
                reached.add("partition")
                continue
            cell = cells.get(instance["cell"])
            if cell is None:
                reached.add("macro")
                continue
            if cell["clock_gate"]:
                if cell["pins"][pin]["clock"]:
                    classes[name] = "gate" if domain == "core" else "adc"
                    output = next(p for p, d in cell["pins"].items() if d["direction"] == "output")
                    for out_net in instance["pins"].get(output, []):
                        walk(out_net, domain, True, depth + 1)
                    reached.add("gate")
                continue
            if cell["flop"]:
                if cell["pins"][pin]["clock"]:
                    classes[name] = "adc" if domain == "adc" else ("gated_flop" if gated else "free_flop")
                    reached.add("flop")
                continue
            outputs = [p for p, d in cell["pins"].items() if d["direction"] == "output"]
            if len(outputs) == 1 and single_input(cell, outputs[0]):
                below = set()
                for out_net in instance["pins"].get(outputs[0], []):
                    below |= walk(out_net, domain, gated, depth + 1)
                if domain == "adc":
                    classes[name] = "adc"
                elif gated:
                    classes[name] = "gated_tree"
                else:
                    sinks[name] = below
                reached |= below
            else:
                reached.add("logic")
        return reached

    for root, domain in roots:
        walk(root, domain, False)
    for name, below in sinks.items():
        if below and below <= {"flop"}:
            classes[name] = "free_tree"
        elif below and below <= {"partition"}:
            classes[name] = "feed"
        else:
            classes[name] = "trunk"
    return classes


def read_shares(path):
    shares = {}
    for number, line in enumerate(Path(need(path)).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise CannotRun(f"{path} line {number}: expected name, cell and three figures")
        try:
            shares[words[0].replace("\\", "")] = (words[1], float(words[2]) + float(words[3]), float(words[4]))
        except ValueError:
            raise CannotRun(f"{path} line {number}: {line}")
    if not shares:
        raise CannotRun(f"{path} holds no cells")
    return shares


def totals(shares, top_classes, block_classes, instance, macros):
    """Dynamic power by class for the top's own cells and for one partition instance, leakage apart."""
    top = defaultdict(float)
    block = defaultdict(float)
    partitions = defaultdict(float)
    unknown = []
    for name, (cell, dynamic, leakage) in shares.items():
        if cell in macros:
            continue
        if "/" in name:
            owner, _, leaf = name.partition("/")
            partitions[owner] += dynamic + leakage
            if owner != instance:
                continue
            group, classes = block, block_classes
        else:
            leaf, group, classes = name, top, top_classes
        if leaf not in classes and leaf not in classes.get("__all__", ()):
            unknown.append(name)
        group[classes.get(leaf, "data")] += dynamic
        group["leakage"] += leakage
    return top, block, partitions, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--block", required=True, help="the partition's netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--idle", required=True, help="cell shares of the idle run")
    parser.add_argument("--workload", required=True, help="cell shares of the workload run")
    parser.add_argument("--macro", action="append", default=[], help="a macro cell, left out as the power check leaves it")
    parser.add_argument("--instance", default="u_chan0", help="the partition instance to break down")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = f"standard-cell power by part of the clock structure, {args.corner} corner"
    inputs = [args.top, args.block, args.idle, args.workload] + args.liberty

    try:
        cells = read_liberty([need(path) for path in args.liberty])
        block_name, block = next(iter(read_verilog(need(args.block)).items()))
        top_name, top = next(iter(read_verilog(need(args.top)).items()))
        block_classes = classify(block, cells, [("core_clk", "core")], set())
        top_classes = classify(top, cells, [("core_clk", "core"), ("adc_clk", "adc")], {block_name})
        for classes, module in ((block_classes, block), (top_classes, top)):
            classes["__all__"] = set(module["instances"])
        macros = set(args.macro) | {block_name}
        unknown = {instance["cell"] for module in (top, block) for instance in module["instances"].values()} - set(cells) - macros
        if unknown:
            raise CannotRun(f"no Liberty cell for {', '.join(sorted(unknown))}")
        results = {}
        for run, path in (("idle", args.idle), ("workload", args.workload)):
            top_power, block_power, partitions, unknown = totals(read_shares(path), top_classes, block_classes, args.instance, macros)
            if unknown:
                raise CannotRun(f"{len(unknown)} cells of the {run} shares are in neither netlist, such as {unknown[0]}")
            if not block_power:
                raise CannotRun(f"no cell of {args.instance} in the {run} shares")
            results[run] = (top_power, block_power, partitions)
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    figures = []
    for level, index in ((f"{top_name} own cells", 0), (f"{block_name} ({args.instance})", 1)):
        idle_all = sum(results["idle"][index].values())
        load_all = sum(results["workload"][index].values())
        figures.append(f"{level}: idle {idle_all * 1e3:.3f} mW, full load {load_all * 1e3:.3f} mW")
        for key, label in CLASSES:
            idle = results["idle"][index].get(key, 0.0)
            load = results["workload"][index].get(key, 0.0)
            if idle or load:
                figures.append(f"  {label:38s} idle {idle * 1e3:7.3f} mW {100 * idle / idle_all:5.1f}%   "
                               f"full load {load * 1e3:7.3f} mW {100 * load / load_all:5.1f}%")
    for run in ("idle", "workload"):
        top_power, _, partitions = results[run]
        each = ", ".join(f"{name} {power * 1e3:.3f}" for name, power in sorted(partitions.items()))
        figures.append(f"{run}: top {sum(top_power.values()) * 1e3:.3f} mW, partitions {each} mW, all "
                       f"{(sum(top_power.values()) + sum(partitions.values())) * 1e3:.3f} mW")
    notes = ["dynamic power (internal and switching) by class, leakage in a row of its own; a cell's switching power "
             "includes the wire of its output net",
             "clock nets traced from core_clk and adc_clk through buffers, inverters and clock gates; a buffer before "
             "the gates counts as a leaf buffer when it reaches flops only, as the partition feed when it reaches "
             "partition clock pins only"]
    return write(args.out, title, figures, "a breakdown, no limit", True, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
