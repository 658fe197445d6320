#!/usr/bin/env python3
"""Routed wire from each signal port's pin to its first cell: the nearest load of an input, the driver of an output."""

import argparse
import heapq
import math
import re
import sys
from pathlib import Path

from check_result import CannotRun, cannot_run, need, write
from layout_def import place_rect, read_def, read_lef, read_segment, sections, statements

WORST = 5


class Unmeasured(Exception):
    pass


def port_routes(path, names, scale):
    """Wires and vias of the named nets, read without the routes of every other net."""
    routes = {}
    for item in statements(sections(Path(path).read_text()).get("NETS", "")):
        name = item.split()[1].replace("\\", "")
        if name not in names:
            continue
        net = {"wires": [], "vias": []}
        for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", item)[1:]:
            route = re.split(r"\+\s*(?:USE|WEIGHT|SOURCE|PROPERTY|SHIELDNET|NONDEFAULTRULE)\b", route)[0]
            for segment in re.split(r"\bNEW\b", route):
                read_segment(segment, scale, net)
        routes[name] = net
    return routes


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def spot(point):
    return (round(point[0], 4), round(point[1], 4))


def along(segment, point):
    """The point of a segment's centre line nearest to the given point."""
    (x1, y1), (x2, y2) = segment
    dx, dy = x2 - x1, y2 - y1
    span = dx * dx + dy * dy
    share = 0.0 if span == 0 else max(0.0, min(1.0, ((point[0] - x1) * dx + (point[1] - y1) * dy) / span))
    return spot((x1 + share * dx, y1 + share * dy))


class Graph:
    def __init__(self):
        self.number = {}
        self.links = []

    def node(self, key):
        if key not in self.number:
            self.number[key] = len(self.links)
            self.links.append([])
        return self.number[key]

    def join(self, first, second, length):
        if first != second:
            self.links[first].append((second, length))
            self.links[second].append((first, length))

    def distances(self, start):
        found = {start: 0.0}
        queue = [(0.0, start)]
        while queue:
            distance, node = heapq.heappop(queue)
            if distance > found[node]:
                continue
            for other, length in self.links[node]:
                if distance + length < found.get(other, math.inf):
                    found[other] = distance + length
                    heapq.heappush(queue, (distance + length, other))
        return found


def routed_graph(route, terminals, layers, vias):
    """Nodes are wire ends, via landings and points where something meets a wire; terminals are pin shapes."""
    graph = Graph()
    footprints = {}
    segments = []

    def point_node(layer, point, footprint):
        key = (layer,) + spot(point)
        footprints.setdefault(key, []).append(footprint)
        return graph.node(key)

    # wire ends and patches
    shapes = {terminal: list(rects) for terminal, rects in terminals.items()}
    for layer, shape, patch in route["wires"]:
        if patch:
            shapes[("patch", len(shapes))] = [(layer, shape)]
            continue
        start, end, width = shape
        half = (width if width is not None else layers.get(layer, {}).get("width", 0.0)) / 2
        for point in (start, end):
            point_node(layer, point, grow((point[0], point[1], point[0], point[1]), half))
        segments.append((layer, (spot(start), spot(end)), half))

    # vias join their routing layers at their point
    for name, (x, y) in route["vias"]:
        if name not in vias:
            raise Unmeasured(f"via {name} is neither in the DEF nor in the LEF")
        landings = sorted((layers[layer]["index"], layer, rect) for layer, rect in vias[name]
                          if layers.get(layer, {}).get("type") == "ROUTING")
        previous = None
        for _, layer, (x1, y1, x2, y2) in landings:
            node = point_node(layer, (x, y), (x + x1, y + y1, x + x2, y + y2))
            if previous is not None:
                graph.join(previous, node, 0.0)
            previous = node

    for terminal in shapes:
        graph.node(terminal)
    points = list(footprints.items())

    # touching metal joined
    for index, (key, rects) in enumerate(points):
        node = graph.number[key]
        for other_key, other_rects in points[index + 1:]:
            if other_key[0] == key[0] and any(touches(a, b) for a in rects for b in other_rects):
                graph.join(node, graph.number[other_key], math.dist(key[1:], other_key[1:]))
        for terminal, terminal_shapes in shapes.items():
            if any(layer == key[0] and touches(rect, shape) for layer, shape in terminal_shapes for rect in rects):
                graph.join(node, graph.number[terminal], 0.0)

    # wires split where others meet them
    for layer, ends, half in segments:
        body = grow((min(ends[0][0], ends[1][0]), min(ends[0][1], ends[1][1]),
                     max(ends[0][0], ends[1][0]), max(ends[0][1], ends[1][1])), half)
        cuts = {ends[0], ends[1]}
        for key, rects in points:
            if key[0] == layer and any(touches(body, rect) for rect in rects):
                cut = along(ends, key[1:])
                cuts.add(cut)
                graph.join(graph.number[key], point_node(layer, cut, grow(cut + cut, half)), math.dist(cut, key[1:]))

        # A wire that ends on a pin shape is joined at that end alone, because a join inside the
        # overlap would take part of the pin's width off the path.
        tips = [grow(end + end, half) for end in ends]
        for terminal, terminal_shapes in shapes.items():
            for shape_layer, shape in terminal_shapes:
                if shape_layer != layer or not touches(body, shape) or any(touches(tip, shape) for tip in tips):
                    continue
                overlap = (max(body[0], shape[0]), max(body[1], shape[1]), min(body[2], shape[2]), min(body[3], shape[3]))
                cut = along(ends, ((overlap[0] + overlap[2]) / 2, (overlap[1] + overlap[3]) / 2))
                cuts.add(cut)
                graph.join(point_node(layer, cut, grow(cut + cut, half)), graph.number[terminal], 0.0)
        ordered = sorted(cuts, key=lambda cut: math.dist(ends[0], cut))
        for first, second in zip(ordered, ordered[1:]):
            graph.join(graph.number[(layer,) + first], graph.number[(layer,) + second], math.dist(first, second))
    return graph


def wire_length(route):
    return sum(math.dist(shape[0], shape[1]) for _, shape, patch in route["wires"] if not patch)


def measure(pin, design, routes, macros, layers):
    """First cell, its master and the routed wire to it, the net's wire and its cell pins."""
    name = pin["net"]
    net = design["nets"].get(name)
    if net is None:
        raise Unmeasured(f"net {name} is not in the NETS section")
    if not pin["shapes"]:
        raise Unmeasured("the port has no pin shape")
    terminals = {("port",): pin["shapes"]}
    cells = {}
    diodes = []
    for instance, pin_name in net["pins"]:
        if instance == "PIN":
            continue
        component = design["components"].get(instance)
        if component is None:
            raise Unmeasured(f"{instance} is not in the COMPONENTS section")
        master = macros.get(component["master"])
        if master is None:
            raise Unmeasured(f"no LEF view of {component['master']}")
        view = master["pins"].get(pin_name)
        if view is None:
            raise Unmeasured(f"{component['master']} has no pin {pin_name}")
        if component["x"] is None:
            raise Unmeasured(f"{instance} is not placed")
        terminals[(instance, pin_name)] = [
            (layer, place_rect(rect, component["orient"], master["width"], master["height"], component["x"], component["y"]))
            for layer, rect in view["shapes"]]
        if "ANTENNACELL" in master["class"]:
            diodes.append((instance, pin_name))
        else:
            cells[(instance, pin_name)] = (component["master"], view["direction"])
    if not cells:
        raise Unmeasured(f"net {name} has no cell pin")

    route = routes.get(name)
    if not route or not (route["wires"] or route["vias"]):
        raise Unmeasured(f"net {name} is not routed")
    graph = routed_graph(route, terminals, layers, design["vias"])
    start = graph.number[("port",)]
    if not graph.links[start]:
        raise Unmeasured("the routed wires do not reach the port's pin")
    found = graph.distances(start)
    missed = [f"{instance}/{pin_name}" for instance, pin_name in list(cells) + diodes
              if graph.number[(instance, pin_name)] not in found]
    if missed:
        raise Unmeasured(f"the routed wires do not reach {missed[0]}" + (f" and {len(missed) - 1} more" if len(missed) > 1 else ""))

    if pin["direction"] == "OUTPUT":
        candidates = [key for key, (_, direction) in cells.items() if direction == "OUTPUT"] or \
                     [key for key, (_, direction) in cells.items() if direction == "INOUT"]
        if not candidates:
            raise Unmeasured(f"net {name} has no driver")
    else:
        candidates = [key for key, (_, direction) in cells.items() if direction != "OUTPUT"]
        if not candidates:
            raise Unmeasured(f"net {name} has no load")
    first = min(candidates, key=lambda key: found[graph.number[key]])
    return {"net": name, "first": first[0], "master": cells[first][0], "wire": found[graph.number[first]],
            "total": wire_length(route), "cells": len(cells)}


def prefix(port):
    found = re.match(r"[A-Za-z0-9]+_", port)
    return found.group(0) if found else port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--max-um", type=float, required=True, help="routed wire allowed from a pin to its first cell")
    parser.add_argument("--keep", action="append", default=[], metavar="PORT=UM", help="a port with an allowance of its own")
    parser.add_argument("--table", help="tab-separated figures of every port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = "routed wire from each signal port to its first cell"
    inputs = [args.def_file] + args.lef

    keeps = {}
    for item in args.keep:
        found = re.fullmatch(r"(\S+)=([\d.]+)", item)
        if not found:
            parser.error(f"--keep {item}: expected PORT=UM")
        keeps[found.group(1)] = float(found.group(2))

    try:
        layers, vias, macros = read_lef([need(path) for path in args.lef])
        design = read_def(need(args.def_file), vias, routing=False)
        ports = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        if not ports:
            raise CannotRun(f"no signal port in {args.def_file}")
        routes = port_routes(args.def_file, {pin["net"] for pin in ports.values()}, design["scale"])
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    rows = []
    for port in sorted(ports):
        pin = ports[port]
        bound = keeps.get(port, args.max_um)
        try:
            row = measure(pin, design, routes, macros, layers)
            row["state"] = "over" if row["wire"] > bound else "within"
        except Unmeasured as reason:
            row = {"net": pin["net"], "first": "", "master": "", "wire": None, "total": None, "cells": None,
                   "state": f"could not run: {reason}"}
        row.update(port=port, direction=pin["direction"].lower(), bound=bound)
        rows.append(row)

    if args.table:
        lines = ["\t".join(("port", "direction", "net", "first cell", "master", "wire to first cell um", "net wire um",
                            "cell pins", "bound um", "state"))]
        for row in rows:
            lines.append("\t".join((row["port"], row["direction"], row["net"], row["first"], row["master"],
                                    "" if row["wire"] is None else f"{row['wire']:.2f}",
                                    "" if row["total"] is None else f"{row['total']:.2f}",
                                    "" if row["cells"] is None else str(row["cells"]), f"{row['bound']:g}", row["state"])))
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text("\n".join(lines) + "\n")

    unmeasured = [row for row in rows if row["wire"] is None]
    if unmeasured:
        listed = ", ".join(f"{row['port']} ({row['state'][len('could not run: '):]})" for row in unmeasured[:3])
        more = f" and {len(unmeasured) - 3} more" if len(unmeasured) > 3 else ""
        return cannot_run(args.out, title, f"{len(unmeasured)} of {len(rows)} ports not measured: {listed}{more}", inputs)

    over = [row for row in rows if row["state"] == "over"]
    directions = {}
    for row in rows:
        directions[row["direction"]] = directions.get(row["direction"], 0) + 1
    groups = {}
    for row in over:
        groups[prefix(row["port"])] = groups.get(prefix(row["port"]), 0) + 1
    figures = [f"ports judged: {len(rows)} (" + ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items())) + ")"]
    figures.append(f"over the bound: {len(over)} of {len(rows)}" +
                   (" (" + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())) + ")" if over else ""))
    for row in sorted(rows, key=lambda row: row["bound"] - row["wire"])[:WORST]:
        figures.append(f"worst {row['port']} ({row['direction']}): {row['wire']:.2f} um to {row['first']} ({row['master']}), "
                       f"bound {row['bound']:g} um")
    passed = not over
    judged = {row["port"]: row for row in rows}
    for port, allowance in sorted(keeps.items()):
        if port in judged:
            figures.append(f"kept {port}: {judged[port]['wire']:.2f} um within an allowance of {allowance:g} um"
                           if judged[port]["state"] == "within" else
                           f"kept {port}: {judged[port]['wire']:.2f} um over its allowance of {allowance:g} um")
        else:
            figures.append(f"kept {port}: no signal port of that name")
            passed = False

    notes = ["the path follows the centre lines of the port net's routed wires from the port's pin shape to the first cell's pin; "
             "vias add no length, and metal of the net that touches on one layer is joined",
             "the first cell of an input is its load nearest by routed path, of an output its driver; "
             "partition and macro pins count as cell pins, antenna diodes neither count nor serve as a first cell"]
    return write(args.out, title, figures,
                 f"first cell within {args.max_um:g} um of routed wire from every signal port's pin, or within a kept allowance",
                 passed, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
