#!/usr/bin/env python3
"""The released core reset: cells from its synchronizer to every reset pin, recovery, removal and setup slack."""

import argparse
import re
import sys
from collections import Counter
from fnmatch import fnmatchcase

from check_result import CannotRun, cannot_run, need, write
from gate_netlist import read_liberty, read_verilog
from netlist_trees import Cone, Design, outputs_of, signal_classifier

NUMBER = r"-?\d+\.\d+"
LINES = {
    "scope": r"scope (\S+)",
    "corner": r"corner (\S+)",
    "netlists": r"netlists (.+)",
    "sdc": r"sdc (.+)",
    "parasitics": r"parasitics (.+)",
    "reset_pins": r"reset_pins (\d+)",
    "recovery_timed": r"recovery_timed (\d+)",
    "removal_timed": r"removal_timed (\d+)",
    "recovery_negative": r"recovery_negative (\d+)",
    "removal_negative": r"removal_negative (\d+)",
    "recovery_worst": rf"recovery_worst ({NUMBER}) (\S+)",
    "removal_worst": rf"removal_worst ({NUMBER}) (\S+)",
    "recovery_untimed": r"recovery_untimed (\S+)",
    "removal_untimed": r"removal_untimed (\S+)",
    "model_pins": r"model_pins (\d+)",
    "model_setup": rf"model_setup ({NUMBER}) (\S+) (\S+)",
    "model_hold": rf"model_hold ({NUMBER}) (\S+) (\S+)",
    "model_untimed": r"model_untimed (setup|hold) (\S+)",
    "setup_worst": rf"setup_worst ({NUMBER}) (\S+) (\S+) (\S+)",
    "hold_worst": rf"hold_worst ({NUMBER}) (\S+) (\S+) (\S+)",
}
REPEATED = ("recovery_untimed", "removal_untimed", "model_setup", "model_hold", "model_untimed")
REQUIRED = ("scope", "corner", "netlists", "sdc", "parasitics", "reset_pins", "recovery_timed", "removal_timed",
            "recovery_negative", "removal_negative", "setup_worst", "hold_worst")


def read_report(path):
    report = {key: [] for key in REPEATED}
    for number, line in enumerate(open(need(path)).read().splitlines(), 1):
        key = line.split(" ", 1)[0]
        found = re.fullmatch(LINES[key], line) if key in LINES else None
        if not found:
            raise CannotRun(f"unread line {number} in {path}: {line}")
        if key in REPEATED:
            report[key].append(found.groups())
        elif key in report:
            raise CannotRun(f"{path} repeats {key}")
        else:
            report[key] = found.groups() if len(found.groups()) > 1 else found.group(1)
    missing = [key for key in REQUIRED if key not in report]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    if int(report["reset_pins"]) == 0:
        raise CannotRun(f"{path} finds no reset pin")
    for check in ("recovery", "removal"):
        timed, untimed = int(report[f"{check}_timed"]), len(report[f"{check}_untimed"])
        if timed + untimed != int(report["reset_pins"]):
            raise CannotRun(f"{path}: {timed} {check} pins timed and {untimed} untimed of {report['reset_pins']}")
        if timed and f"{check}_worst" not in report:
            raise CannotRun(f"{path} lacks {check}_worst")
    if "model_pins" in report:
        for check in ("setup", "hold"):
            count = len(report[f"model_{check}"]) + sum(kind == check for kind, _ in report["model_untimed"])
            if count != int(report["model_pins"]):
                raise CannotRun(f"{path}: {check} of {count} model reset pins of {report['model_pins']}")
    return report


def reset_network(args, cells):
    """The synchronizer and the cone of its output, through the partitions"""
    modules = read_verilog(need(args.top_netlist))
    block = read_verilog(need(args.block_netlist))
    if args.top not in modules or args.block not in block:
        raise CannotRun(f"no module {args.top} in {args.top_netlist} or {args.block} in {args.block_netlist}")
    modules[args.block] = block[args.block]
    design = Design(modules, cells)

    def reset_pin(master, cell, pin):
        return "reset" if pin in cell["resets"] else None

    classify = signal_classifier(reset_pin)
    found = []
    for name, instance in modules[args.top]["instances"].items():
        cell = cells.get(instance["cell"])
        if not fnmatchcase(name, args.synchronizer) or cell is None or not cell["flop"]:
            continue
        for pin, data in cell["pins"].items():
            if data["direction"] != "output" or not instance["pins"].get(pin):
                continue
            cone = Cone(design, args.top, instance["pins"][pin][0], classify, enter=[args.block])
            if any(kind == "reset" for *_, kind, _ in cone.ends):
                found.append((name, instance["cell"], pin, cone))
    if len(found) != 1:
        raise CannotRun(f"{len(found)} registers named {args.synchronizer} drive reset pins: "
                        + ", ".join(f"{name}/{pin}" for name, _, pin, _ in found))

    # every reset pin of the design, to count those the synchronizer does not reach
    partitions = [name for name, instance in modules[args.top]["instances"].items() if instance["cell"] == args.block]
    if not partitions:
        raise CannotRun(f"no instance of {args.block} in {args.top_netlist}")

    def reset_pins(module):
        """Reset pins of the module's registers, and those that a tie cell holds through buffers and inverters"""
        pins = []
        tied = set()
        tie_cells = set()
        for name, instance in modules[module]["instances"].items():
            cell = cells.get(instance["cell"])
            if not cell or not cell["flop"]:
                continue
            for pin in cell["resets"]:
                pins.append(f"{name}/{pin}")
                nets = instance["pins"].get(pin, [])
                if len(nets) != 1:
                    continue
                source, passed = design.source(module, nets[0])
                if source is not None and not any(data["direction"] == "input"
                                                  for data in cells[design.master(module, source)]["pins"].values()):
                    tied.add(f"{name}/{pin}")
                    tie_cells.update(passed)
        return pins, tied, tie_cells

    levels = {args.top: reset_pins(args.top), args.block: reset_pins(args.block)}
    return found[0], levels, partitions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="*", help="reports of scripts/reset_tree.tcl, one per scope and corner")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top", default="srx_top")
    parser.add_argument("--block", default="srx_chan")
    parser.add_argument("--synchronizer", default="u_core_reset.*", help="instance names of the reset synchronizer's registers")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--max-stages", type=int, required=True)
    parser.add_argument("--min-setup", nargs=2, action="append", default=[], metavar=("SCOPE", "NS"))
    parser.add_argument("--scopes", nargs="*", default=["srx_chan", "srx_top", "flat"], help="none for the cells alone")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = f"core reset from its synchronizer to every reset pin, {args.block} alone, {args.top} with its models and flat"
    inputs = list(args.reports) + [args.top_netlist, args.block_netlist]

    try:
        cells = read_liberty([need(path) for path in args.liberty])
        (synchronizer, master, output, cone), levels, partitions = reset_network(args, cells)
        reports = {}
        for path in args.reports:
            report = read_report(path)
            reports[(report["scope"], report["corner"])] = report
        absent = [f"{scope} at {corner}" for scope in args.scopes for corner in args.corners if (scope, corner) not in reports]
        if absent:
            raise CannotRun(f"no report of {', '.join(absent)}")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    figures = []
    notes = []
    passed = True

    # cells from the synchronizer's output
    resets = [end for end in cone.ends if end[3] == "reset"]
    inside = sum(1 for name, *_ in resets if "/" in name)
    deepest = max(resets, key=lambda end: cone.depth(end[4]))
    chain = cone.chain(deepest[4])
    counts = Counter(cone.depth(end[4]) for end in resets)
    over = sum(count for depth, count in counts.items() if depth > args.max_stages)
    tree = cone.reaching({"reset"})
    masters = Counter(cone.cells[name] for name in tree)
    top_pins, top_tied, top_ties = levels[args.top]
    block_pins, block_tied, block_ties = levels[args.block]
    total = len(top_pins) + len(partitions) * len(block_pins)
    tied = len(top_tied) + len(partitions) * len(block_tied)
    figures.append(f"synchronizer {synchronizer}/{output} ({master}) reaches {len(resets)} reset pins "
                   f"({len(resets) - inside} in the top, {inside} in the partitions {', '.join(partitions)}), "
                   f"of {total} register reset pins, {tied} of them held by tie cells through "
                   f"{len(top_ties) + len(partitions) * len(block_ties)} buffers and inverters")

    flat_pins = set(top_pins) | {f"{part}/{pin}" for part in partitions for pin in block_pins}
    flat_tied = set(top_tied) | {f"{part}/{pin}" for part in partitions for pin in block_tied}
    elsewhere = sorted(flat_pins - flat_tied - {f"{name}/{pin}" for name, _, pin, _, _ in resets})
    figures.append(f"{len(elsewhere)} reset pins neither tied nor reached from the synchronizer: " + ", ".join(elsewhere[:6])
                   + (f" and {len(elsewhere) - 6} more" if len(elsewhere) > 6 else ""))

    # the pins each scope must time, by the names that its timer gives
    reached = {f"{name}/{pin}" for name, _, pin, kind, _ in resets}
    scope_pins = {
        "flat": (reached, set(top_tied) | {f"{part}/{pin}" for part in partitions for pin in block_tied}),
        args.top: ({pin for pin in reached if "/" not in pin.rsplit("/", 1)[0]}, set(top_tied)),
        args.block: ({pin.split("/", 1)[1] for pin in reached if "/" in pin.rsplit("/", 1)[0]}, set(block_tied)),
    }
    figures.append(f"at most {cone.depth(deepest[4])} cells to a reset pin ({deepest[0]}/{deepest[2]}): "
                   + " > ".join(f"{name} {cone.cells[name]}" for name in chain))
    figures.append("reset pins by cells from the synchronizer: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(counts.items())))
    figures.append(f"reset tree of {len(tree)} cells (" + ", ".join(f"{count} {name}" for name, count in sorted(masters.items())) + ")")
    if over:
        notes.append(f"{over} reset pins lie more than {args.max_stages} cells below the synchronizer, "
                     f"the most {cone.depth(deepest[4])} at {deepest[0]}/{deepest[2]}")
        passed = False
    others = Counter(kind for *_, kind, _ in cone.loads)
    if others["other"]:
        pins = Counter(f"{master} {pin}" for _, master, pin, kind, _ in cone.loads if kind == "other")
        notes.append(f"the synchronizer's output also reaches {others['other']} pins other than reset pins, which end the walk: "
                     + ", ".join(f"{count} {pin}" for pin, count in pins.most_common()))

    # recovery and removal, and the worst setup and hold path
    bounds = {scope: float(value) for scope, value in args.min_setup}
    for scope in args.scopes:
        worst_setup = None
        for corner in args.corners:
            report = reports[(scope, corner)]
            where = f"{scope}, {corner}"
            parts = []
            for check in ("recovery", "removal"):
                timed = int(report[f"{check}_timed"])
                if timed:
                    slack, pin = report[f"{check}_worst"]
                    parts.append(f"{check} {float(slack):.3f} ns at {pin} ({timed} pins, {report[f'{check}_negative']} negative)")
                    passed &= float(slack) >= 0
                else:
                    parts.append(f"{check} none")
                untimed = [pin for (pin,) in report[f"{check}_untimed"]]
                wanted, held = scope_pins.get(scope, (set(), set()))
                missed = [pin for pin in untimed if pin in wanted]
                others = [pin for pin in untimed if pin not in wanted and pin not in held]
                parts[-1] += f", {len(untimed) - len(missed) - len(others)} tied pins untimed"
                if missed:
                    notes.append(f"{where}: {len(missed)} reset pins of the synchronizer without a {check} check: "
                                 + ", ".join(missed[:6]) + (f" and {len(missed) - 6} more" if len(missed) > 6 else ""))
                    passed = False
                if others:
                    notes.append(f"{where}: {len(others)} reset pins neither tied nor reached from the synchronizer "
                                 f"without a {check} check: " + ", ".join(others[:6])
                                 + (f" and {len(others) - 6} more" if len(others) > 6 else ""))
            if not any(int(report[f"{check}_timed"]) for check in ("recovery", "removal")):
                notes.append(f"{where}: no reset pin is timed")
                passed = False
            figures.append(f"{where}: " + ", ".join(parts))
            if "model_pins" in report:
                for check in ("setup", "hold"):
                    slacks = [(float(slack), pin, start) for slack, pin, start in report[f"model_{check}"]]
                    if slacks:
                        slack, pin, start = min(slacks)
                        figures.append(f"{where}: partition reset pins, worst {check} {slack:.3f} ns at {pin} from {start}")
                        passed &= slack >= 0
                    for kind, pin in report["model_untimed"]:
                        if kind == check:
                            notes.append(f"{where}: no {check} path to the partition reset pin {pin}")
                            passed = False
            slack, start, end, group = report["setup_worst"]
            hold, hold_start, hold_end, _ = report["hold_worst"]
            figures.append(f"{where}: worst setup {float(slack):.3f} ns from {start} to {end} ({group}), "
                           f"worst hold {float(hold):.3f} ns from {hold_start} to {hold_end}")
            if worst_setup is None or float(slack) < worst_setup[0]:
                worst_setup = (float(slack), corner, start, end)
            if report["parasitics"].startswith("none"):
                notes.append(f"{where}: parasitics {report['parasitics']}, so the figures are not sign-off figures")
                passed = False
            for item in ("netlists", "sdc", "parasitics"):
                inputs.extend(word.rstrip(",") for word in report[item].split() if "/" in word)
        if scope in bounds and worst_setup[0] < bounds[scope]:
            notes.append(f"{scope}: setup slack {worst_setup[0]:.3f} ns at the {worst_setup[1]} corner, under the bound of "
                         f"{bounds[scope]} ns, from {worst_setup[2]} to {worst_setup[3]}")
            passed = False

    if not args.scopes:
        notes.append("no timing report was judged, so this result covers the cells alone")
    limit = ", ".join([f"at most {args.max_stages} cells from the synchronizer's output to every reset pin it reaches",
                       "recovery and removal slack at least 0 ns at every reset pin in every scope and corner"]
                      + [f"setup slack at least {value} ns in {scope}" for scope, value in bounds.items()])
    notes.append("cells to a reset pin are those on the longest path through combinational cells from the synchronizer's "
                 "output, without the register of the pin; tree cells are the cells on a path to a reset pin, "
                 "counted once in the top and once in each partition instance")
    notes.append("functional mode only; the timer's recovery and removal checks of every register's asynchronous pin, "
                 "and setup and hold at the partition models' reset pins at the top")
    return write(args.out, title, figures, limit, passed, list(dict.fromkeys(inputs)), notes)


if __name__ == "__main__":
    sys.exit(main())
