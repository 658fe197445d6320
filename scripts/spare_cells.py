#!/usr/bin/env python3
"""Spare cell groups of a routed level against the flow's list of spares: reach, ties, loose outputs and area."""

import argparse
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase

from check_result import CannotRun, cannot_run, need, write
from layout_def import place_rect, read_def, read_lef

LIST_FIELDS = ["group", "instance", "master", "x", "y", "orientation"]
SHOWN = 10


def read_spares(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != LIST_FIELDS:
        raise CannotRun(f"{path} does not start with the header {' '.join(LIST_FIELDS)}")
    spares = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(LIST_FIELDS):
            raise CannotRun(f"{path} line {number}: {len(fields)} fields")
        group, instance, master, x, y, orientation = fields
        try:
            spares.append({"group": group, "instance": instance.replace("\\", ""), "master": master,
                           "x": float(x), "y": float(y), "orient": orientation})
        except ValueError:
            raise CannotRun(f"{path} line {number}: the place is not a number")
    return spares


def pin_count(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def matches(name, patterns):
    return any(fnmatchcase(name, pattern) for pattern in patterns.split(","))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a level's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--spares", required=True, help="the flow's list of spares for this level")
    parser.add_argument("--max-um", type=float, required=True, help="bound on the distance from a logic cell to its nearest group")
    parser.add_argument("--max-percent", type=float, required=True)
    parser.add_argument("--tie-cells", default="sg13g2_tiehi,sg13g2_tielo")
    parser.add_argument("--filler-cells", default="sg13g2_fill_*,sg13g2_decap_*", help="left out of logic and of cell area")
    parser.add_argument("--diode-cells", default="sg13g2_antennanp", help="left out of logic, counted in cell area")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "spare cell groups against the list of spares"
    inputs = [args.def_file, args.spares] + args.lef

    try:
        _, vias, macros = read_lef([need(path) for path in args.lef])
        spares = read_spares(need(args.spares))
        design = read_def(need(args.def_file), vias, routing=False)
        components = design["components"]
        for name, comp in components.items():
            if comp["master"] not in macros:
                raise CannotRun(f"no LEF view of {comp['master']} ({name})")
        for net_name, net in design["nets"].items():
            for comp, _ in net["pins"]:
                if comp != "PIN" and comp not in components:
                    raise CannotRun(f"net {net_name} names {comp}, which is no component")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    def outline(name):
        comp = components[name]
        master = macros[comp["master"]]
        return place_rect((0, 0, master["width"], master["height"]), comp["orient"], master["width"], master["height"],
                          comp["x"], comp["y"])

    # list against layout
    mismatches = []
    listed = {}
    groups = defaultdict(list)
    # The list gives places to three decimals, so they are compared to within 0.6 nm.
    tolerance = 0.0006
    for spare in spares:
        name = spare["instance"]
        if name in listed:
            mismatches.append(f"{name} is listed twice")
            continue
        listed[name] = spare
        if not name.startswith(f"spare_{spare['group']}_"):
            mismatches.append(f"{name} is listed in group {spare['group']}, whose members are named spare_{spare['group']}_*")
        comp = components.get(name)
        if comp is None:
            mismatches.append(f"{name} ({spare['master']}, group {spare['group']}) is missing from the layout")
            continue
        if comp["master"] != spare["master"]:
            mismatches.append(f"{name} is a {comp['master']} in the layout and a {spare['master']} in the list")
        if comp["x"] is None:
            mismatches.append(f"{name} is not placed")
            continue
        if abs(comp["x"] - spare["x"]) > tolerance or abs(comp["y"] - spare["y"]) > tolerance or comp["orient"] != spare["orient"]:
            mismatches.append(f"{name} is at ({comp['x']:.3f}, {comp['y']:.3f}) {comp['orient']} in the layout and at "
                              f"({spare['x']:.3f}, {spare['y']:.3f}) {spare['orient']} in the list")
        groups[spare["group"]].append(name)
    for name in sorted(components):
        if name.startswith("spare_") and name not in listed:
            mismatches.append(f"{name} ({components[name]['master']}) is in the layout but not in the list")

    ties = {}
    for group in sorted({spare["group"] for spare in spares}):
        ties[group] = {name for name in groups.get(group, []) if matches(components[name]["master"], args.tie_cells)}
        if not ties[group]:
            mismatches.append(f"group {group} has no tie cell in the layout")

    # group outlines
    boxes = {}
    for group, members in groups.items():
        outlines = [outline(name) for name in members]
        boxes[group] = (min(box[0] for box in outlines), min(box[1] for box in outlines),
                        max(box[2] for box in outlines), max(box[3] for box in outlines))

    # logic cells and standard-cell area
    spare_names = set(listed) | {name for name in components if name.startswith("spare_")}
    logic = []
    cell_area = spare_area = 0.0
    unplaced = []
    for name, comp in components.items():
        master = macros[comp["master"]]
        kind = master["class"].split()
        if not kind or kind[0] != "CORE":
            continue
        filler = "SPACER" in kind or matches(comp["master"], args.filler_cells)
        if not filler:
            area = master["width"] * master["height"]
            cell_area += area
            if name in spare_names:
                spare_area += area
        if filler or name in spare_names or "ANTENNACELL" in kind or "WELLTAP" in kind or matches(comp["master"], args.diode_cells):
            continue
        if comp["x"] is None:
            unplaced.append(name)
            continue
        logic.append(name)
    if unplaced:
        return cannot_run(args.out, title, f"{len(unplaced)} logic cells are not placed, first {sorted(unplaced)[0]}", inputs)
    if not logic:
        return cannot_run(args.out, title, f"no logic cell in {args.def_file}", inputs)

    # reach of the groups
    far = []
    worst = (-1.0, None, None)
    for name in logic:
        box = outline(name)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = (float("inf"), None)
        for group, (x1, y1, x2, y2) in boxes.items():
            reach = max(x1 - x, 0.0, x - x2) + max(y1 - y, 0.0, y - y2)
            if reach < nearest[0]:
                nearest = (reach, group)
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
        if nearest[0] > args.max_um:
            far.append((nearest[0], name, nearest[1]))
    far.sort(reverse=True)

    # connections of the spares
    pin_nets = {}
    for net_name, net in design["nets"].items():
        for pin in net["pins"]:
            pin_nets[pin] = net_name
    group_of = {name: spare["group"] for name, spare in listed.items() if name in components}

    # An unlisted spare is judged with the group its name gives, so that it does not fail every input of that group.
    for name in components:
        if name.startswith("spare_") and name not in listed:
            owners = [group for group in ties if name.startswith(f"spare_{group}_")]
            if owners:
                group_of[name] = max(owners, key=len)
                if matches(components[name]["master"], args.tie_cells):
                    ties[group_of[name]].add(name)

    def direction(comp, pin):
        if comp == "PIN":
            return "PORT"
        return macros[components[comp]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def drives(comp, pin):
        if comp == "PIN":
            return design["pins"].get(pin, {}).get("direction", "INPUT") != "OUTPUT"
        return direction(comp, pin) != "INPUT"

    def member_input(comp, pin, group):
        return group_of.get(comp) == group and comp not in ties[group] and direction(comp, pin) == "INPUT"

    def label(comp, pin):
        return f"pin {pin}" if comp == "PIN" else f"{comp} {pin}"

    def signal_pins(name, wanted):
        pins = macros[components[name]["master"]]["pins"]
        return [pin for pin, body in pins.items() if body["use"] not in ("POWER", "GROUND") and wanted(body["direction"])]

    untied = []
    driving = []
    for name in sorted(group_of):
        group = group_of[name]
        if name in ties[group]:
            continue
        for pin in signal_pins(name, lambda way: way == "INPUT"):
            net_name = pin_nets.get((name, pin))
            if net_name is None:
                untied.append(f"{name} {pin} is unconnected")
                continue
            others = [item for item in design["nets"][net_name]["pins"] if item != (name, pin)]
            drivers = [item for item in others if drives(*item)]
            foreign = [item for item in others if item[0] not in ties[group] and not member_input(*item, group)]
            own_ties = [item for item in drivers if item[0] in ties[group]]
            if foreign:
                driven = [item for item in foreign if item in drivers]
                shown = f"driven by {label(*driven[0])}" if driven else f"shared with {label(*foreign[0])}"
                untied.append(f"{name} {pin} on net {net_name}, {shown}, {pin_count(len(foreign))} outside group {group}")
            elif len(own_ties) != 1:
                untied.append(f"{name} {pin} on net {net_name}, with {len(own_ties)} tie cells of group {group}")
        for pin in signal_pins(name, lambda way: way != "INPUT"):
            net_name = pin_nets.get((name, pin))
            others = [item for item in design["nets"][net_name]["pins"] if item != (name, pin)] if net_name else []
            if others:
                driving.append(f"{name} {pin} drives net {net_name} to {label(*others[0])}, {pin_count(len(others))} in all")

    # A tie net that reaches an input of its own group is judged from that input above. One that
    # reaches none is judged here, so a spare tie cell holding up logic is still found.
    for group, names in ties.items():
        for name in sorted(names):
            for pin in signal_pins(name, lambda way: way != "INPUT"):
                net_name = pin_nets.get((name, pin))
                others = [item for item in design["nets"][net_name]["pins"] if item != (name, pin)] if net_name else []
                if others and not any(member_input(*item, group) for item in others):
                    driving.append(f"{name} {pin} drives net {net_name} to {label(*others[0])}, {pin_count(len(others))} in all")

    # figures
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    masters = Counter(components[name]["master"] for name in group_of)
    figures = [f"spare groups {len(groups)}, spares {len(group_of)}"
               + (": " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) if masters else "")]
    figures.append(f"spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area, {share:.2f}%"
                   + (f", above {args.max_percent:g}%" if share > args.max_percent else ""))
    if boxes:
        figures.append(f"logic cells {len(logic)}, {len(far)} beyond {args.max_um:g} um, "
                       f"worst {worst[0]:.2f} um ({worst[1]} to group {worst[2]})")
        figures += [f"far: {name} at {reach:.2f} um from group {group}" for reach, name, group in far[:SHOWN]]
    else:
        figures.append(f"logic cells {len(logic)}, {len(far)} beyond {args.max_um:g} um, no spare group in the layout")
    figures.append(f"untied spare inputs {len(untied)}")
    figures += [f"untied: {line}" for line in untied[:SHOWN]]
    figures.append(f"driving spare outputs {len(driving)}")
    figures += [f"driving: {line}" for line in driving[:SHOWN]]
    figures.append(f"list mismatches {len(mismatches)}")
    figures += [f"mismatch: {line}" for line in mismatches[:SHOWN]]

    passed = bool(boxes) and not far and not untied and not driving and not mismatches and share <= args.max_percent
    limit = (f"every logic cell within {args.max_um:g} um of a group, every spare input tied within its group, "
             f"no spare output loaded, list and layout equal, spare area at most {args.max_percent:g}%")
    excluded = ", ".join(args.filler_cells.split(",") + args.diode_cells.split(","))
    notes = ["distance is Manhattan, from a cell's center to the nearest point of a group's outline",
             f"logic cells are LEF class CORE without the spares, {excluded} and the spacer, antenna and tap classes; "
             "cell area is class CORE without fill and decap, spares included"]
    if max(len(far) if boxes else 0, len(untied), len(driving), len(mismatches)) > SHOWN:
        notes.append(f"only the first {SHOWN} of each kind are shown")
    return write(args.out, title, figures, limit, passed, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
