#!/usr/bin/env python3
"""Estimated static drop on VDD in the top's pin-end regions, with every input toggling each cycle."""

import argparse
import re
import sys
from pathlib import Path

import numpy

from check_result import CannotRun, cannot_run, need, write
from layout_def import place_rect, read_lef, sections, statements

WIRE = re.compile(r"^\s*(?:\+\s*ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+"
                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*$")
VIA = re.compile(r"^\s*(?:\+\s*ROUTED|NEW)\s+(\w+)\s+0\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*$")
HEAD = re.compile(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*(?:\+\s*USE\s+\w+)?\s*$")
REGION = re.compile(r"^\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\+\s*TYPE\s+\w+\s*;\s*$")


def read_resistance(path):
    """Sheet resistance of each routing layer and resistance of one cut of each cut layer."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    sheet, cut = {}, {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind:
            continue
        per_square = re.search(r"^\s*RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", body, re.M)
        per_cut = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
        if kind.group(1) == "ROUTING" and per_square:
            sheet[name] = float(per_square.group(1))
        elif kind.group(1) == "CUT" and per_cut:
            cut[name] = float(per_cut.group(1))
    return sheet, cut


def read_layout(path, supply):
    text = Path(path).read_text()
    scale = 1.0 / int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) * scale for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    parts = sections(text)
    block = re.search(r"^\s*REGIONS\s+\d+\s*;(.*?)^\s*END\s+REGIONS\b", text, re.M | re.S)
    regions = {}
    for line in (block.group(1).splitlines() if block else []):
        if not line.strip():
            continue
        match = REGION.match(line)
        if not match:
            raise CannotRun(f"unread line in the regions of {path}: {line.strip()}")
        x1, y1, x2, y2 = (int(value) * scale for value in match.groups()[1:])
        regions[match.group(1)] = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    # cut count and layers of each via that the DEF defines
    vias = {}
    for item in statements(parts.get("VIAS", "")):
        name = item.split()[1]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        rows = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", item)
        if layers:
            vias[name] = {"layers": layers.groups(), "cuts": int(rows.group(1)) * int(rows.group(2)) if rows else 1}

    components = {}
    for item in statements(parts.get("COMPONENTS", "")):
        words = item.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if place:
            components[words[1].replace("\\", "")] = (words[2], int(place.group(1)) * scale,
                                                      int(place.group(2)) * scale, place.group(3))

    pins = {}
    for item in statements(parts.get("PINS", "")):
        net = re.search(r"\+\s*NET\s+(\S+)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[item.split()[1].replace("\\", "")] = (net.group(1).replace("\\", "") if net else item.split()[1],
                                                   direction.group(1) if direction else "INPUT",
                                                   int(place.group(1)) * scale if place else None)

    nets = {}
    for item in statements(parts.get("NETS", "")):
        head = re.split(r"\+", item, maxsplit=1)[0]
        words = head.split()
        nets[words[1].replace("\\", "")] = [(comp.replace("\\", ""), pin.replace("\\", ""))
                                           for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))]

    wires, placed_vias = [], []
    found = False
    for item in statements(parts.get("SPECIALNETS", "")):
        lines = item.splitlines()
        head = HEAD.match(lines[0])
        if not head:
            raise CannotRun(f"unread line in the supply nets of {path}: {lines[0].strip()}")
        if head.group(1) != supply:
            continue
        found = True
        for line in lines[1:]:
            wire = WIRE.match(line)
            via = VIA.match(line)
            if wire:
                layer, width, _, x1, y1, x2, y2 = wire.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) / 2
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                if y1 == y2:
                    rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                elif x1 == x2:
                    rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    raise CannotRun(f"diagonal supply wire in {path}: {line.strip()}")
                wires.append((layer, tuple(value * scale for value in rect)))
            elif via:
                placed_vias.append((via.group(5), int(via.group(3)) * scale, int(via.group(4)) * scale))
            elif line.strip() and not re.fullmatch(r"\s*\+\s*USE\s+\w+\s*", line):
                raise CannotRun(f"unread line in the supply net {supply} of {path}: {line.strip()}")
    if not found:
        raise CannotRun(f"no supply net {supply} in {path}")
    return {"die": die, "regions": regions, "vias": vias, "components": components, "pins": pins,
            "nets": nets, "wires": wires, "placed_vias": placed_vias}


def read_capacitance(path, wanted):
    """Total capacitance of the wanted nets, in pF, from the SPEF's net records."""
    names = {}
    found = {}
    mapping = True
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if words[1:] != ["1", "PF"]:
                    raise CannotRun(f"capacitance unit {' '.join(words[1:])} in {path}, expected 1 PF")
            elif mapping and re.match(r"\*\d+\s", line):
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                mapping = False
                words = line.split()
                if len(words) != 3:
                    raise CannotRun(f"unread line in {path}: {line.strip()}")
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    found[name] = float(words[2])
    return found


class Network:
    def __init__(self):
        self.parent = {}
        self.resistors = []

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def add(self, first, second, ohms):
        if ohms <= 0:
            self.join(first, second)
        else:
            self.resistors.append((first, second, ohms))


def inside(rect, x, y, margin=1e-6):
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


def touching(first, second, margin=1e-6):
    return first[0] <= second[2] + margin and second[0] <= first[2] + margin and \
        first[1] <= second[3] + margin and second[1] <= first[3] + margin


def clip(rect, window):
    box = (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))
    return box if box[0] <= box[2] and box[1] <= box[3] else None


def build_network(layout, window, top_layer, sheet, cut, lef_vias, taps):
    """Resistors of the supply's wires and vias inside the window; every point on the top layer is the pin."""
    network = Network()
    wires = []
    for layer, rect in layout["wires"]:
        box = clip(rect, window)
        if box:
            wires.append((layer, box))
    points = {index: [] for index in range(len(wires))}
    by_layer = {}
    for index, (layer, box) in enumerate(wires):
        by_layer.setdefault(layer, []).append(index)

    def land(layer, x, y, node):
        landed = False
        for index in by_layer.get(layer, []):
            if inside(wires[index][1], x, y):
                points[index].append((x, y, node))
                landed = True
        return landed

    used = set()
    for name, x, y in layout["placed_vias"]:
        if not inside(window, x, y):
            continue
        if name in layout["vias"]:
            bottom, cut_layer, top = layout["vias"][name]["layers"]
            cuts = layout["vias"][name]["cuts"]
        elif name in lef_vias:
            layers = [layer for layer, _ in lef_vias[name]]
            cut_layers = [layer for layer in dict.fromkeys(layers) if layer in cut]
            if len(cut_layers) != 1:
                raise CannotRun(f"via {name}: no single cut layer with a resistance")
            cut_layer = cut_layers[0]
            bottom, top = [layer for layer in dict.fromkeys(layers) if layer != cut_layer][:2]
            cuts = layers.count(cut_layer)
        else:
            raise CannotRun(f"via {name} is neither in the DEF nor in the LEF")
        if cut_layer not in cut:
            raise CannotRun(f"no resistance for the cut layer {cut_layer} in the technology LEF")
        lower, upper = ("via", bottom, x, y), ("via", top, x, y)
        network.add(lower, upper, cut[cut_layer] / cuts)
        land(bottom, x, y, lower)
        land(top, x, y, upper)
        used.add(cut_layer)

    # wires of one layer that overlap or abut
    for layer, members in by_layer.items():
        for position, first in enumerate(members):
            for second in members[position + 1:]:
                a, b = wires[first][1], wires[second][1]
                if touching(a, b):
                    x = (max(a[0], b[0]) + min(a[2], b[2])) / 2
                    y = (max(a[1], b[1]) + min(a[3], b[3])) / 2
                    node = ("join", layer, first, second)
                    points[first].append((x, y, node))
                    points[second].append((x, y, node))

    for name, layer, x, y in taps:
        if not land(layer, x, y, ("tap", name)):
            raise CannotRun(f"the {layer} supply pin of {name} at ({x:.2f}, {y:.2f}) touches no wire of the grid")

    pin = ("pin",)
    for index, (layer, box) in enumerate(wires):
        if layer == top_layer:
            for _, _, node in points[index]:
                network.join(node, pin)
            continue
        if layer not in sheet:
            raise CannotRun(f"no sheet resistance for {layer} in the technology LEF")
        across_x = box[2] - box[0] >= box[3] - box[1]
        width = (box[3] - box[1]) if across_x else (box[2] - box[0])
        ordered = sorted(points[index], key=lambda point: point[0] if across_x else point[1])
        for first, second in zip(ordered, ordered[1:]):
            length = (second[0] - first[0]) if across_x else (second[1] - first[1])
            network.add(first[2], second[2], sheet[layer] * length / width)
        used.add(layer)
    return network, pin, used


def solve(network, pin, taps):
    """Drop at every tap per ampere drawn at each one of them."""
    reach = {network.find(pin)}
    neighbours = {}
    for first, second, _ in network.resistors:
        a, b = network.find(first), network.find(second)
        neighbours.setdefault(a, []).append(b)
        neighbours.setdefault(b, []).append(a)
    stack = list(reach)
    while stack:
        for other in neighbours.get(stack.pop(), []):
            if other not in reach:
                reach.add(other)
                stack.append(other)
    cut_off = [node for node in taps if network.find(node) not in reach]
    if cut_off:
        raise CannotRun(f"{len(cut_off)} supply pins reach no pin of the grid, first {cut_off[0][1]}")
    ground = network.find(pin)
    index = {root: number for number, root in enumerate(sorted((root for root in reach if root != ground), key=repr))}
    size = len(index)
    matrix = numpy.zeros((size, size))
    for first, second, ohms in network.resistors:
        a, b = network.find(first), network.find(second)
        if a not in reach or a == b:
            continue
        conductance = 1.0 / ohms
        for node, other in ((a, b), (b, a)):
            if node != ground:
                matrix[index[node], index[node]] += conductance
                if other != ground:
                    matrix[index[node], index[other]] -= conductance
    rows = [index[network.find(tap)] for tap in taps]
    injected = numpy.zeros((size, len(taps)))
    for column, row in enumerate(rows):
        injected[row, column] = 1.0
    response = numpy.linalg.solve(matrix, injected)
    return {tap: response[rows, column] for column, tap in enumerate(taps)}


def classify(layout, members, macros, clocks):
    """Each member's driven nets, sorted into port inputs (with the port), port outputs and the rest."""
    driven = {}
    inputs_of = {}
    for net, ends in layout["nets"].items():
        for comp, pin in ends:
            if comp in members:
                direction = macros[layout["components"][comp][0]]["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    driven.setdefault(comp, []).append(net)
                else:
                    inputs_of.setdefault(comp, []).append(net)
    port_in = {pins[0]: name for name, pins in layout["pins"].items() if pins[1] == "INPUT"}
    port_out = {pins[0] for pins in layout["pins"].values() if pins[1] == "OUTPUT"}

    source = dict(port_in)
    changed = True
    while changed:
        changed = False
        for comp in members:
            origin = next((source[net] for net in inputs_of.get(comp, []) if net in source), None)
            if origin is None:
                continue
            for net in driven.get(comp, []):
                if net not in source:
                    source[net] = origin
                    changed = True
    toward = set(port_out)
    changed = True
    while changed:
        changed = False
        for comp in members:
            if any(net in toward for net in driven.get(comp, [])):
                for net in inputs_of.get(comp, []):
                    if net not in toward and net not in port_in:
                        toward.add(net)
                        changed = True
    kinds = {}
    for comp in members:
        for net in driven.get(comp, []):
            if net in source and net not in toward:
                kinds[net] = (comp, "clock" if source[net] in clocks else "input", source[net])
            elif net in toward:
                kinds[net] = (comp, "output", None)
    quiet = [comp for comp in members if not any(net in kinds for net in driven.get(comp, []))]
    return kinds, quiet


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--spef", required=True, help="the top's typical parasitics")
    parser.add_argument("--tech-lef", required=True, help="technology LEF whose resistances the grid analysis takes")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs")
    parser.add_argument("--region", action="append", required=True, help="a pin-end region of the DEF")
    parser.add_argument("--supply", default="VDD")
    parser.add_argument("--pin-layer", default="TopMetal2", help="layer of the level's supply pins")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--core-mhz", type=float, required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=MHZ")
    parser.add_argument("--max-mv", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    title = f"estimated static drop on {args.supply} in the pin-end regions, every input toggling each core cycle"
    inputs = [args.def_file, args.spef, args.tech_lef] + args.lef
    clocks = {}
    for item in args.clock:
        port, mhz = item.split("=")
        clocks[port] = float(mhz)
    try:
        for path in inputs:
            need(path)
        sheet, cut = read_resistance(args.tech_lef)
        _, lef_vias, macros = read_lef(args.lef + [args.tech_lef])
        layout = read_layout(args.def_file, args.supply)

        regions = {}
        for name in args.region:
            if name not in layout["regions"]:
                raise CannotRun(f"no region {name} in {args.def_file}")
            box = layout["regions"][name]
            members = {}
            for comp, (master, x, y, orient) in layout["components"].items():
                if master not in macros:
                    continue
                size = macros[master]
                if not (box[0] <= x and x + size["width"] <= box[2] + 1e-6 and box[1] <= y and y + size["height"] <= box[3] + 1e-6):
                    continue
                if size["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")):
                    continue
                members[comp] = master
            if not members:
                raise CannotRun(f"region {name} holds no cell")
            regions[name] = (box, members)

        wanted = set()
        kinds = {}
        quiet = {}
        for name, (box, members) in regions.items():
            kinds[name], quiet[name] = classify(layout, members, macros, clocks)
            wanted |= set(kinds[name])
        capacitance = read_capacitance(args.spef, wanted)
        missing = sorted(wanted - set(capacitance))
        if missing:
            raise CannotRun(f"{len(missing)} nets without parasitics in {args.spef}, first {missing[0]}")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    figures = []
    notes = []
    worst_all = 0.0
    unmatched = []
    for name, (box, members) in regions.items():
        die = layout["die"]
        middle = (die[0] + die[2]) / 2
        west = (box[0] + box[2]) / 2 < middle

        # input ports of the region's edge against those that reach its cells
        edge = die[0] if west else die[2]
        edge_inputs = {port for port, (_, direction, x) in layout["pins"].items()
                       if direction == "INPUT" and x is not None and abs(x - edge) <= 1.0}
        found = {port for _, kind, port in kinds[name].values() if kind != "output"}
        if len(found) != len(edge_inputs):
            unmatched.append(name)
        missing = sorted(edge_inputs - found)
        figures.append(f"{name.replace('pin_end_', '')}: {len(found)} input ports reach the region's cells, "
                       f"{len(edge_inputs)} input ports on the edge" + (f", not reached: {', '.join(missing)}" if missing else ""))
        try:
            pin_straps = [rect for layer, rect in layout["wires"] if layer == args.pin_layer
                          and rect[0] <= box[0] and rect[2] >= box[2] and rect[3] - rect[1] < rect[2] - rect[0]]
            below = [rect for rect in pin_straps if rect[3] <= box[1]]
            above = [rect for rect in pin_straps if rect[1] >= box[3]]
            if not below or not above:
                raise CannotRun(f"no {args.pin_layer} {args.supply} strap across {name} on each side")
            low = max((rect[1] + rect[3]) / 2 for rect in below)
            high = min((rect[1] + rect[3]) / 2 for rect in above)
            window = (die[0], low, middle, high) if west else (middle, low, die[2], high)

            taps = []
            for comp, master in members.items():
                _, x, y, orient = layout["components"][comp]
                cell = macros[master]
                shapes = cell["pins"].get(args.supply, {}).get("shapes", [])
                rails = [place_rect(rect, orient, cell["width"], cell["height"], x, y) for layer, rect in shapes if layer == "Metal1"]
                if not rails:
                    raise CannotRun(f"{master} has no Metal1 {args.supply} pin")
                rail = max(rails, key=lambda rect: rect[2] - rect[0])
                taps.append((comp, "Metal1", (rail[0] + rail[2]) / 2, (rail[1] + rail[3]) / 2))
            network, pin, used = build_network(layout, window, args.pin_layer, sheet, cut, lef_vias, taps)

            current = {}
            apart = {}
            for net, (comp, kind, port) in kinds[name].items():
                charge = capacitance[net] * 1e-12 * args.volts
                if kind == "clock":
                    amps = charge * clocks[port] * 1e6
                else:
                    amps = charge * args.core_mhz * 1e6 / 2
                target = apart if kind == "output" else current
                target[("tap", comp)] = target.get(("tap", comp), 0.0) + amps
            for comp in members:
                current.setdefault(("tap", comp), 0.0)
            response = solve(network, pin, list(dict.fromkeys(list(current) + list(apart))))
        except CannotRun as reason:
            return cannot_run(args.out, title, f"{name}: {reason}", inputs)

        names = list(response)
        load = numpy.array([current.get(key, 0.0) for key in names])
        extra = numpy.array([apart.get(key, 0.0) for key in names])
        drops = numpy.array([response[key] @ load for key in names])
        with_outputs = numpy.array([response[key] @ (load + extra) for key in names])
        worst = int(numpy.argmax(drops))
        worst_name = names[worst][1]
        total = load.sum()
        resistance = response[names[worst]][worst]
        inputs_count = sum(1 for kind in kinds[name].values() if kind[1] != "output")
        outputs_count = sum(1 for kind in kinds[name].values() if kind[1] == "output")
        worst_all = max(worst_all, drops[worst])
        side = name.replace("pin_end_", "")
        figures.append(f"{side}: drop {drops[worst] * 1e3:.2f} mV at {worst_name} ({members[worst_name]}), "
                       f"region current {total * 1e3:.3f} mA from {inputs_count} input nets")
        figures.append(f"{side}: path resistance {resistance:.2f} ohm from the pins to {worst_name}, "
                       f"{drops[worst] / total if total else 0.0:.2f} ohm as drop over region current")
        if outputs_count:
            figures.append(f"{side}: with the {outputs_count} output nets toggling too, {extra.sum() * 1e3:.3f} mA more, "
                           f"drop {with_outputs.max() * 1e3:.2f} mV (not judged)")
        else:
            figures.append(f"{side}: no output nets")
        notes.append(f"{side}: {len(members)} cells in region {name} ({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f}), "
                     f"{len(quiet[name])} of them on no port's path (spares, ties)")
        notes.append(f"{side}: {args.supply} network of {len(network.resistors)} resistors from x {window[0]:.2f} to {window[2]:.2f} "
                     f"and y {window[1]:.2f} to {window[3]:.2f}")

    layers = ", ".join(f"{layer} {sheet[layer]} ohm/sq" for layer in sheet if layer in used) + ", " + \
        ", ".join(f"{layer} {cut[layer]} ohm/cut" for layer in cut if layer in used)
    notes += [
        "an estimate from a resistor network of the layout's supply wires and vias, not the sign-off grid analysis",
        f"resistances of {args.tech_lef}: {layers}",
        f"current per net: total wire capacitance of the typical parasitics x {args.volts} V x {args.core_mhz} MHz / 2, "
        + ", ".join(f"{port} x {mhz} MHz" for port, mhz in clocks.items()),
        "pin and internal capacitance of the cells are left out",
        f"every {args.pin_layer} shape is taken as the pin, and the network is cut at the die's middle and at the "
        f"{args.pin_layer} straps on either side of each region, which leaves out paths through the rest of the grid",
    ]
    limit = (f"at most {args.max_mv} mV in every region, the top's share of the static drop, "
             "with every input port of the region's edge reaching its cells")
    return write(args.out, title, figures, limit, worst_all * 1e3 <= args.max_mv and not unmatched, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
