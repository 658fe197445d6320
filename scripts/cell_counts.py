#!/usr/bin/env python3
"""Cell counts of each level, synthesized and final, with spares, trees, hold buffers and physical cells apart."""

import argparse
import re
import sys
from collections import Counter
from fnmatch import fnmatchcase

from check_result import CannotRun, cannot_run, need, write
from gate_netlist import read_liberty, read_verilog
from netlist_trees import Cone, Design, clock_classifier, is_diode, outputs_of, signal_classifier

GROUPS = ("spares", "clock tree", "clock gates", "scan_en tree", "reset tree", "tie cells and their buffers", "hold buffers",
          "antenna diodes", "other logic")


def read_components(path):
    """Instance and master of every component of a DEF"""
    text = open(need(path)).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"no COMPONENTS section in {path}")
    components = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M))
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return {name.replace("\\", ""): master for name, master in components.items()}


def read_spares(path):
    lines = open(need(path)).read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["group", "instance", "master"]:
        raise CannotRun(f"{path} does not start with its header line")
    spares = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise CannotRun(f"unread line in {path}: {line}")
        spares[fields[1]] = fields[2]
    return spares


def instances(path, module):
    modules = read_verilog(need(path))
    if module not in modules:
        raise CannotRun(f"no module {module} in {path}")
    text = open(path).read()
    body = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M).group(1)
    statements = len(re.findall(r"^\s*(?!input\b|output\b|inout\b|wire\b|assign\b)[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M))
    if statements != len(modules[module]["instances"]):
        raise CannotRun(f"{path}: {statements} instance statements in {module}, {len(modules[module]['instances'])} read")
    return modules


def masters_text(counter, count=8):
    items = counter.most_common()
    text = ", ".join(f"{number} {master.replace('sg13g2_', '')}" for master, number in items[:count])
    if len(items) > count:
        text += f" and {sum(number for _, number in items[count:])} of {len(items) - count} other masters"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=5, action="append", required=True, metavar=("NAME", "SYNTH", "FINAL", "DEF", "SPARES"))
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--block", default="srx_chan", help="the partition master, counted apart at the top")
    parser.add_argument("--synchronizer", default="u_core_reset.*", help="the core reset synchronizer's registers at the top")
    parser.add_argument("--clock", action="append", default=[], help="a clock port whose tree is counted")
    parser.add_argument("--hold-names", default="hold[0-9]*")
    parser.add_argument("--delay-cells", default="sg13g2_dlygate*")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "cell counts of each level, synthesized and final"
    inputs = [path for level in args.level for path in level[1:]] + args.liberty

    def reset_pin(master, cell, pin):
        return "reset" if pin in cell["resets"] else None

    def scan_enable_pin(master, cell, pin):
        return "enable" if pin == "SCE" and (cell["flop"] or cell["clock_gate"]) else None

    figures = []
    try:
        cells = read_liberty([need(path) for path in args.liberty])
        for level, synth, final, layout, spare_list in args.level:
            synthesized = instances(synth, level)[level]["instances"]
            modules = instances(final, level)
            design = Design(modules, cells)
            placed = modules[level]["instances"]
            components = read_components(layout)
            spares = read_spares(spare_list)
            unknown = sorted({instance["cell"] for instance in list(placed.values()) + list(synthesized.values())
                              if instance["cell"] not in cells and instance["cell"] != args.block})
            if unknown:
                raise CannotRun(f"no Liberty cell for {', '.join(unknown)}")
            missing = [name for name in placed if components.get(name) != placed[name]["cell"]]
            extra = [name for name, master in components.items() if name not in placed and not re.match(r"sg13g2_(fill|decap)", master)]
            if missing or extra:
                raise CannotRun(f"{level}: {len(missing)} netlist cells not in {layout} with their master, "
                                f"{len(extra)} DEF components other than fill and decap not in {final}: "
                                + ", ".join((missing + extra)[:4]))
            absent = [name for name, master in spares.items() if placed.get(name, {}).get("cell") != master]
            if absent:
                raise CannotRun(f"{level}: {len(absent)} spares of {spare_list} not in {final} with their master: {', '.join(absent[:4])}")

            # trees, each walked from its pin
            group = {name: "spares" for name in spares}
            for clock in args.clock:
                if clock not in modules[level]["ports"]:
                    continue
                cone = Cone(design, level, clock, clock_classifier([args.block]))
                for name in cone.cells:
                    kind = "clock gates" if cells[placed[name]["cell"]]["clock_gate"] else "clock tree"
                    group.setdefault(name, kind)
            if "scan_en" not in modules[level]["ports"]:
                raise CannotRun(f"{level} has no port scan_en")
            scan = Cone(design, level, "scan_en", signal_classifier(scan_enable_pin, [args.block]))
            for name in scan.reaching({"enable", "partition scan_en"}):
                group.setdefault(name, "scan_en tree")
            starts = [(name, instance) for name, instance in placed.items()
                      if fnmatchcase(name, args.synchronizer) and cells[instance["cell"]]["flop"]]
            reset_cones = [Cone(design, level, instance["pins"]["Q"][0], signal_classifier(reset_pin, [args.block])) for _, instance in starts
                           if instance["pins"].get("Q")]
            reset_cones = [cone for cone in reset_cones if cone.reaching({"reset", "partition core_rst_n"})]
            if not reset_cones and "core_rst_n" in modules[level]["ports"]:
                reset_cones = [Cone(design, level, "core_rst_n", signal_classifier(reset_pin, [args.block]))]
            if len(reset_cones) != 1:
                raise CannotRun(f"{level}: {len(reset_cones)} core reset sources that reach reset pins")
            for name in reset_cones[0].reaching({"reset", "partition core_rst_n"}):
                group.setdefault(name, "reset tree")

            # cells on nets held by tie cells, hold repair's cells and antenna diodes
            for name, instance in placed.items():
                cell = cells.get(instance["cell"])
                if cell is None or name in group:
                    continue
                if fnmatchcase(name, args.hold_names) or fnmatchcase(instance["cell"], args.delay_cells):
                    group[name] = "hold buffers"
                elif is_diode(cell):
                    group[name] = "antenna diodes"
                elif not any(data["direction"] == "input" for data in cell["pins"].values()):
                    group[name] = "tie cells and their buffers"
                elif len(outputs_of(cell)) == 1 and instance["pins"].get(outputs_of(cell)[0]):
                    source, _ = design.source(level, instance["pins"][outputs_of(cell)[0]][0])
                    if source is not None and source != name and not any(
                            data["direction"] == "input" for data in cells[placed[source]["cell"]]["pins"].values()):
                        group[name] = "tie cells and their buffers"

            # figures
            synth_masters = Counter(instance["cell"] for instance in synthesized.values())
            final_masters = Counter(instance["cell"] for instance in placed.values())
            partitions = final_masters.pop(args.block, 0)
            synth_partitions = synth_masters.pop(args.block, 0)
            macros = sum(number for master, number in final_masters.items() if not master.startswith("sg13g2_"))
            where = f" and {partitions} partition instances" if partitions else ""
            figures.append(f"{level}: synthesized {sum(synth_masters.values())} cells{where if synth_partitions else ''} "
                           f"({masters_text(synth_masters)})")
            figures.append(f"{level}: final netlist {sum(final_masters.values())} cells{where}, "
                           f"{macros} of them SRAMs")
            for name in GROUPS:
                members = Counter(placed[cell]["cell"] for cell, kind in group.items() if kind == name)
                if name == "other logic":
                    members = Counter(instance["cell"] for cell, instance in placed.items()
                                      if cell not in group and instance["cell"] != args.block)
                figures.append(f"{level}: {name} {sum(members.values())}" + (f" ({masters_text(members)})" if members else ""))
            physical = Counter(master for master in components.values() if re.match(r"sg13g2_(fill|decap)", master))
            taps = Counter(master for master in components.values() if "tap" in master.lower())
            figures.append(f"{level}: fill and decap in the layout {sum(physical.values())} ({masters_text(physical)}), "
                           f"tap cells {sum(taps.values())}")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    notes = [
        "every final cell is counted in the first of these groups that holds it: spares (the flow's list), clock tree and "
        "clock gates (cells on the paths from each clock port to clock pins), scan_en tree (cells on a path from the port "
        "to an SCE pin), reset tree (cells on a path to a reset pin from the core reset synchronizer's output at the top, "
        "from the core_rst_n port in the partition), tie cells and the buffers and inverters between them and their loads, "
        f"hold buffers (instances named {args.hold_names} and {args.delay_cells} cells), antenna diodes, other logic",
        "each level is counted once, so the design holds the top's figures and four times the partition's",
    ]
    return write(args.out, title, figures, "none, a record of counts that fails only when an input is missing or unread",
                 True, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
