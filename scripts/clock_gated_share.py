#!/usr/bin/env python3
"""Share of flip-flops whose clock pin is driven through a clock-gate cell, in each level and flat."""

import argparse
import sys

from check_result import CannotRun, cannot_run, need, write
from gate_netlist import read_liberty, read_verilog


def count(module, cells, blocks):
    drivers = {}
    for name, instance in module["instances"].items():
        cell = cells.get(instance["cell"])
        if cell is None:
            continue
        for pin, nets in instance["pins"].items():
            if cell["pins"].get(pin, {}).get("direction") == "output":
                for net in nets:
                    drivers[net] = (name, pin)
    for left, right in module["assigns"]:
        drivers.setdefault(left, ("=", right))

    # a flop is gated when its clock comes from a gate output through buffers and inverters only
    def gated(net):
        for _ in range(200):
            source = drivers.get(net)
            if source is None:
                return False
            name, pin = source
            if name == "=":
                net = pin
                continue
            cell = cells[module["instances"][name]["cell"]]
            if cell["clock_gate"]:
                return True
            inputs = [input_pin for input_pin, data in cell["pins"].items() if data["direction"] == "input"]
            function = cell["pins"][pin]["function"]
            if len(inputs) != 1 or function not in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                return False
            net = module["instances"][name]["pins"][inputs[0]][0]
        return False

    flops = behind = 0
    block_instances = {}
    ungated = []
    for name, instance in module["instances"].items():
        if instance["cell"] in blocks:
            block_instances[name] = instance["cell"]
            continue
        cell = cells.get(instance["cell"])
        if cell is None:
            raise CannotRun(f"no Liberty cell {instance['cell']} for {name}")
        if not cell["flop"] or cell["clock_gate"]:
            continue
        clocks = [pin for pin, data in cell["pins"].items() if data["clock"] and data["direction"] == "input"]
        if len(clocks) != 1:
            raise CannotRun(f"{instance['cell']} has clock pins {clocks}")
        flops += 1
        if gated(instance["pins"][clocks[0]][0]):
            behind += 1
        else:
            ungated.append(name)
    return flops, behind, block_instances, ungated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--block", required=True, help="the partition's netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--min-percent", type=float, required=True)
    parser.add_argument("--list", help="file for the names of the flops without a gate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "flip-flops behind clock gates"
    inputs = [args.top, args.block] + args.liberty

    try:
        cells = read_liberty([need(path) for path in args.liberty])
        block_modules = read_verilog(need(args.block))
        top_modules = read_verilog(need(args.top))
        if len(block_modules) != 1 or len(top_modules) != 1:
            raise CannotRun("each netlist must hold exactly one module")
        block_name, block = next(iter(block_modules.items()))
        top_name, top = next(iter(top_modules.items()))
        block_flops, block_behind, nested, block_ungated = count(block, cells, set())
        top_flops, top_behind, instances, top_ungated = count(top, cells, {block_name})
        if not instances:
            raise CannotRun(f"{top_name} holds no instance of {block_name}")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    flat_flops = top_flops + len(instances) * block_flops
    flat_behind = top_behind + len(instances) * block_behind
    shares = {
        block_name: 100.0 * block_behind / block_flops if block_flops else 0.0,
        f"{top_name} own": 100.0 * top_behind / top_flops if top_flops else 0.0,
        f"{top_name} flat": 100.0 * flat_behind / flat_flops if flat_flops else 0.0,
    }
    figures = [
        f"{block_name}: {block_behind} of {block_flops} flops, {shares[block_name]:.1f}%",
        f"{top_name} own: {top_behind} of {top_flops} flops, {shares[f'{top_name} own']:.1f}%",
        f"{top_name} flat with {len(instances)} {block_name} instances: {flat_behind} of {flat_flops} flops, "
        f"{shares[f'{top_name} flat']:.1f}%",
    ]
    if args.list:
        with open(args.list, "w") as listing:
            listing.writelines(f"{block_name} {name}\n" for name in block_ungated)
            listing.writelines(f"{top_name} {name}\n" for name in top_ungated)
    passed = all(share >= args.min_percent for share in shares.values())
    return write(args.out, title, figures, f"at least {args.min_percent:g}% in each level and flat", passed, inputs,
                 [f"names of the flops without a gate: {args.list}"] if args.list else [])


if __name__ == "__main__":
    sys.exit(main())
