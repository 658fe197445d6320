#!/usr/bin/env python3
"""Crosstalk exposure of a routed level: the placer-and-router's estimate and coupling shares from the extracted parasitics."""

import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

from gate_netlist import block
from layout_def import read_def, read_lef


class Unreadable(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def own_text(body):
    """The attributes of a Liberty group, without its nested groups."""
    depth = 0
    kept = []
    for char in body[1:-1]:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def expand(name):
    found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    stem, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if last >= first else -1
    return [f"{stem}[{bit}]" for bit in range(first, last + step, step)]


def read_cells(paths):
    """Pin directions, capacitances and functions, the asynchronous pins of each cell."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            body = block(text, match.end() - 1)
            pins = {}
            # pins of a bus first, since they take the bus's attributes
            groups = [(bus.group(1), block(body, bus.end() - 1))
                      for bus in re.finditer(r"^\s*bus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body, re.M)]
            groups.append((None, body))
            for bus, group in groups:
                inherited = own_text(group) if bus else ""
                for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)\s*\{", group, re.M):
                    attributes = own_text(block(group, pin.end() - 1)) + "\n" + inherited
                    direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", attributes)
                    capacitance = re.search(r"(?<![_\w])capacitance\s*:\s*\"?([\d.eE+-]+)", attributes)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                    for name in expand(pin.group(1)):
                        # a scan cell's test_cell group names its pins again, with less
                        if name in pins:
                            continue
                        pins[name] = {"direction": direction.group(1) if direction else "input",
                                      "capacitance": float(capacitance.group(1)) if capacitance else None,
                                      "function": function.group(1).replace(" ", "") if function else None}
            asynchronous = set()
            for expression in re.findall(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"", body):
                asynchronous.update(re.findall(r"[A-Za-z_]\w*", expression))
            cells[match.group(1)] = {"pins": pins, "asynchronous": asynchronous}
    for cell in cells.values():
        outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        function = cell["pins"][outputs[0]]["function"] if len(outputs) == 1 else None
        cell["output"] = outputs[0] if len(outputs) == 1 else None
        # buffers and inverters pass their input on, a two-input multiplexer either data input
        multiplexer = re.fullmatch(r"\(!(\w+)\*(\w+)\)\+\(\1\*(\w+)\)", function or "")
        cell["repeats"] = None
        if function and len(inputs) == 1 and re.fullmatch(r"!?\(?" + re.escape(inputs[0]) + r"\)?", function):
            cell["repeats"] = [inputs[0]]
        elif multiplexer:
            cell["repeats"] = list(multiplexer.groups()[1:])
    return cells


def read_spef(path):
    """Nets with their connections, ground and coupling capacitance in fF, by neighbour, and the sum of their resistors in Ohm."""
    units = {"PF": 1000.0, "FF": 1.0}
    ohms = {"OHM": 1.0, "KOHM": 1000.0}
    scale = None
    resistance = None
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = float(words[1]) * units[words[2].upper()]
            elif key == "*R_UNIT":
                resistance = float(words[1]) * ohms[words[2].upper()]
            elif key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                if key in ("*CONN", "*CAP", "*RES") and net is None:
                    raise Unreadable(f"{path}: {key} outside a net")
                section = key
            elif key == "*D_NET":
                if net is not None:
                    raise Unreadable(f"{path}: {net} has no *END")
                net = clean(names.get(words[1], words[1]))
                nets[net] = {"total": float(words[2]) * scale, "ground": 0.0, "coupled": collections.Counter(), "pins": [],
                             "resistance": 0.0}
                section = None
            elif key == "*END":
                net = None
                section = None
            elif section == "*NAME_MAP" and key.startswith("*"):
                names[key] = words[1]
            elif section == "*PORTS":
                continue
            elif section == "*CONN" and key == "*P":
                nets[net]["pins"].append(("PIN", clean(names.get(words[1], words[1])), words[2], None))
            elif section == "*CONN" and key == "*I":
                instance, pin = words[1].rsplit(":", 1)
                cell = words[words.index("*D") + 1] if "*D" in words else None
                nets[net]["pins"].append((clean(names.get(instance, instance)), clean(pin), words[2], cell))
            elif section == "*CAP" and len(words) == 3:
                nets[net]["ground"] += float(words[2]) * scale
            elif section == "*CAP" and len(words) == 4:
                nets[net]["coupled"][words[2]] += float(words[3]) * scale
            elif section == "*RES" and len(words) == 4:
                if resistance is None:
                    raise Unreadable(f"{path}: resistors without *R_UNIT")
                nets[net]["resistance"] += float(words[3]) * resistance
            elif section in ("*CONN", "*CAP") or (net is not None and section is None):
                raise Unreadable(f"{path}: unread line in {net}: {line.strip()}")
    if scale is None or not nets:
        raise Unreadable(f"{path}: no unit or no net")
    if net is not None:
        raise Unreadable(f"{path}: ends inside {net}")

    # a neighbour is named by one of its nodes: a net's own node, a port, or a pin of an instance
    pin_nets = {}
    for name, net in nets.items():
        for instance, pin, _, _ in net["pins"]:
            pin_nets[(instance, pin)] = name
    for name, net in nets.items():
        resolved = collections.Counter()
        for node, value in net["coupled"].items():
            head, _, tail = node.rpartition(":")
            head = clean(names.get(head, head)) if head else ""
            if not head:
                neighbour = pin_nets.get(("PIN", clean(names.get(node, node))))
            elif head in nets and tail.isdigit():
                neighbour = head
            else:
                neighbour = pin_nets.get((head, clean(tail)))
            if neighbour is None:
                raise Unreadable(f"{path}: coupling of {name} to {node}, which no net holds")
            resolved[neighbour] += value
        net["coupled"] = resolved
        counted = net["ground"] + sum(resolved.values())
        if abs(counted - net["total"]) > 0.01 * net["total"] + 1e-3:
            raise Unreadable(f"{path}: {name} totals {net['total']:.3f} fF but its parts {counted:.3f} fF")
    return nets


def read_sdc(path):
    text = Path(path).read_text()
    driver = re.search(r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)", text, re.M)
    load = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    if not driver or not load:
        raise Unreadable(f"{path}: no driving cell or output load for the ports")
    return driver.group(1), float(load.group(1)) * 1000.0


def read_estimates(path):
    estimates = {}
    ran = False
    found = None
    named = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["repair", "ran"]:
            ran = True
        elif words and words[0] == "found":
            found = int(words[1])
        elif words and words[0] == "named":
            named = int(words[1])
        elif words and words[0] == "estimate":
            estimates[words[1]] = float(words[2])
    if not ran or found is None or named is None or named != len(estimates):
        raise Unreadable(f"{path}: the repair's estimate was not read in full")
    return estimates, found


def classify(nets, cells, def_nets, routes):
    """Nets ahead of set or reset pins, clock nets, and the trees of scan_en and scan_mode."""
    classes = collections.defaultdict(set)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, net in nets.items():
        for instance, pin, direction, cell in net["pins"]:
            drives = direction == "I" if instance == "PIN" else direction == "O"
            if drives:
                drivers[name] = (instance, pin, cell)
            else:
                loads[name].append((instance, pin, cell))
    input_net = {}
    for name in nets:
        for instance, pin, cell in loads[name]:
            input_net[(instance, pin)] = name

    unknown = sorted({cell for name in nets for _, _, cell in loads[name] + ([drivers[name]] if name in drivers else [])
                      if cell and cell not in cells})
    if unknown:
        raise Unreadable("cells without Liberty: " + ", ".join(unknown[:10]))

    pending = []
    for name in nets:
        for instance, pin, cell in loads[name]:
            if cell and (pin in cells[cell]["asynchronous"] or re.fullmatch(r"\w*rst_n", pin)):
                pending.append(name)
    while pending:
        name = pending.pop()
        if name in classes["reset"]:
            continue
        classes["reset"].add(name)
        instance, pin, cell = drivers.get(name, ("PIN", None, None))
        if instance != "PIN" and cell and cells[cell]["repeats"]:
            pending += [input_net[(instance, source)] for source in cells[cell]["repeats"] if (instance, source) in input_net]

    for name, net in def_nets.items():
        if net["use"] == "CLOCK" and name in nets:
            classes["clock"].add(name)

    for port in ("scan_en", "scan_mode"):
        pending = [name for name in nets if drivers.get(name, (None, None))[:2] == ("PIN", port)]
        while pending:
            name = pending.pop()
            if name in classes[port]:
                continue
            classes[port].add(name)
            for instance, pin, cell in loads[name]:
                if cell and cells[cell]["repeats"] == [pin]:
                    output = cells[cell]["output"]
                    pending += [other for other, found in routes.get((instance, output), [])]
    return classes, drivers, loads


def layer_lengths(net):
    lengths = collections.Counter()
    for layer, shape, patch in net["wires"]:
        if patch:
            continue
        (x1, y1), (x2, y2), _ = shape
        lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
    return lengths


def short_layer(layer):
    return layer.replace("Metal", "M").replace("TopM", "TM")


class Beside:
    """Straight wires by layer and direction, to find what runs next to a wire."""

    def __init__(self, def_nets):
        runs = collections.defaultdict(list)
        for name, net in def_nets.items():
            for layer, shape, patch in net["wires"]:
                if patch:
                    continue
                (x1, y1), (x2, y2), _ = shape
                if y1 == y2 and x1 != x2:
                    runs[(layer, "h")].append((y1, min(x1, x2), max(x1, x2), name))
                elif x1 == x2 and y1 != y2:
                    runs[(layer, "v")].append((x1, min(y1, y2), max(y1, y2), name))
        self.runs = {key: sorted(values) for key, values in runs.items()}
        self.keys = {key: [value[0] for value in values] for key, values in self.runs.items()}

    def near(self, layer, start, end, reach, own):
        (x1, y1), (x2, y2) = start, end
        key, across, low, high = ((layer, "h"), y1, min(x1, x2), max(x1, x2)) if y1 == y2 else \
            ((layer, "v"), x1, min(y1, y2), max(y1, y2))
        found = collections.defaultdict(lambda: [0.0, None])
        runs = self.runs.get(key, [])
        keys = self.keys.get(key, [])
        for index in range(bisect.bisect_left(keys, across - reach), bisect.bisect_right(keys, across + reach)):
            position, first, last, name = runs[index]
            overlap = min(high, last) - max(low, first)
            if name == own or overlap <= 0:
                continue
            entry = found[name]
            entry[0] += overlap
            distance = abs(position - across)
            entry[1] = distance if entry[1] is None else min(entry[1], distance)
        return found


def ordered_segments(net, start):
    """Wire segments of a net in the order met from a point, the port's, along the route."""
    segments = [(layer, shape[0], shape[1]) for layer, shape, patch in net["wires"] if not patch]
    ends = collections.defaultdict(list)
    for index, (_, first, last) in enumerate(segments):
        ends[(round(first[0], 3), round(first[1], 3))].append(index)
        ends[(round(last[0], 3), round(last[1], 3))].append(index)
    if not segments:
        return []
    nearest = min(ends, key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
    order = []
    seen = set()
    stack = [nearest]
    while stack:
        point = stack.pop()
        for index in ends[point]:
            if index in seen:
                continue
            seen.add(index)
            layer, first, last = segments[index]
            if (round(first[0], 3), round(first[1], 3)) != point:
                first, last = last, first
            order.append((layer, first, last))
            stack.append((round(last[0], 3), round(last[1], 3)))
    order += [segments[index] for index in range(len(segments)) if index not in seen]
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the corner that the estimate reads")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for vias and track pitches")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell and block at that corner")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the ports' driving cell and load")
    parser.add_argument("--estimates", required=True, help="the placer-and-router's estimate, as tools/crosstalk.tcl writes it")
    parser.add_argument("--route", action="append", default=[], help="input port whose route to its first logic is read")
    parser.add_argument("--threshold", type=float, default=0.3, help="share of the supply above which a net is listed")
    parser.add_argument("--reach", type=float, default=3, help="tracks on either side in which a wire counts as beside")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.spef, args.sdc, args.estimates] + args.lef + args.liberty:
            if not Path(path).is_file():
                raise Unreadable(f"missing input {path}")
        layers, vias, _ = read_lef(args.lef)
        estimates, found = read_estimates(args.estimates)
        driving_cell, output_load = read_sdc(args.sdc)
        cells = read_cells(args.liberty)
        if driving_cell not in cells:
            raise Unreadable(f"the ports' driving cell {driving_cell} is in no Liberty file")
        nets = read_spef(args.spef)
        design = read_def(args.def_file, vias)
        def_nets = design["nets"]
        if not def_nets or not design["pins"] or not design["components"]:
            raise Unreadable(f"{args.def_file}: no nets, pins or components")
        missing = [name for name in nets if name not in def_nets]
        if missing:
            raise Unreadable(f"{len(missing)} nets of the parasitics are not in the DEF, first {missing[0]}")
        missing = [name for name, net in def_nets.items() if net["routed"] and len(net["pins"]) > 1 and name not in nets]
        if missing:
            raise Unreadable(f"{len(missing)} routed nets have no parasitics, first {missing[0]}")
        routes = collections.defaultdict(list)
        for name, net in def_nets.items():
            for instance, pin in net["pins"]:
                routes[(instance, pin)].append((name, net))
        classes, drivers, loads = classify(nets, cells, def_nets, routes)
        for kind in ("reset", "clock", "scan_en", "scan_mode"):
            if not classes[kind]:
                raise Unreadable(f"no {kind} net found")
        for name in estimates:
            if name not in nets:
                raise Unreadable(f"the router's estimate names {name}, which the parasitics lack")
    except Unreadable as reason:
        sys.exit(f"crosstalk: {reason}")

    # own figures, from the extracted capacitance
    figures = {}
    unpriced = set()
    for name, net in nets.items():
        pins = 0.0
        for instance, pin, cell in loads[name]:
            if instance == "PIN":
                pins += output_load
                continue
            capacitance = cells[cell]["pins"].get(pin, {}).get("capacitance")
            if capacitance is None:
                unpriced.add(f"{cell}/{pin}")
                continue
            pins += capacitance * 1000.0
        coupled = sum(net["coupled"].values())
        total = net["ground"] + coupled + pins
        largest = max(net["coupled"].values(), default=0.0)
        figures[name] = {"total": total, "coupled": coupled, "share": coupled / total if total else 0.0,
                         "neighbour": largest / total if total else 0.0}
    if unpriced:
        sys.exit("crosstalk: load pins without a capacitance in Liberty: " + ", ".join(sorted(unpriced)[:10]))

    def kinds(name):
        named = [kind for kind in ("reset", "clock", "scan_en", "scan_mode") if name in classes[kind]]
        return ",".join(named) or "signal"

    def driver_text(name):
        instance, pin, cell = drivers.get(name, (None, None, None))
        if instance is None:
            return "none"
        if instance == "PIN":
            return f"port {pin} ({driving_cell} stated)"
        return f"{instance} ({cell})" if cells[cell]["output"] == pin else f"{instance}/{pin} ({cell})"

    def layer_text(name):
        lengths = layer_lengths(def_nets[name])
        return " ".join(f"{short_layer(layer)} {length:.1f}" for layer, length in
                        sorted(lengths.items(), key=lambda item: -item[1]) if length >= 0.05) or "none"

    def neighbours_text(name, count=3):
        return ", ".join(f"{other} {value:.2f} ({kinds(other)})" for other, value in nets[name]["coupled"].most_common(count))

    lines = [f"crosstalk on {args.level}, {args.corner} corner",
             f"read {args.def_file}", f"read {args.spef}", f"read {args.estimates}",
             f"ports driven by {driving_cell} as stated, outputs loaded with {output_load:.1f} fF", ""]

    lines.append("estimate of the placer-and-router")
    lines.append("Its repair, run on the final database and taken back, checks the nets that lead to set or reset pins or")
    lines.append(f"into blocks. It finds {found} at risk from their switching neighbours and names {len(estimates)} of them, below, with")
    lines.append("the share of the supply by which they can be pulled. It states no figure for any other net.")
    if estimates:
        for name, share in sorted(estimates.items(), key=lambda item: -item[1]):
            lines.append(f"  {name:<40} {share:.2f}  ({kinds(name)})")
    else:
        lines.append("  no net named")
    lines.append("")

    lines.append("own figures")
    lines.append("share: coupling capacitance to every neighbour over the net's total (ground, couplings and load pins),")
    lines.append("the most that neighbours switching together can move a net that nothing drives.")
    lines.append("worst: the same for the largest single neighbour. Capacitance in fF, lengths in um.")
    lines.append("")

    listed = sorted(set().union(*classes.values()) | {name for name, share in estimates.items() if share > args.threshold},
                    key=lambda name: (kinds(name), -figures[name]["share"]))
    header = f"{'net':<44} {'class':<15} {'driver':<44} {'length':>8} {'router':>6} {'share':>6} {'worst':>6} {'total':>8}  layers; neighbours"
    lines.append(f"nets named by the router, and every reset, clock, scan_en and scan_mode net ({len(listed)})")
    lines.append(header)
    for name in listed:
        figure = figures[name]
        length = sum(layer_lengths(def_nets[name]).values())
        router = f"{estimates[name]:.2f}" if name in estimates else "-"
        lines.append(f"{name:<44} {kinds(name):<15} {driver_text(name):<44} {length:>8.1f} {router:>6} "
                     f"{figure['share']:>6.3f} {figure['neighbour']:>6.3f} {figure['total']:>8.2f}  "
                     f"{layer_text(name)}; {neighbours_text(name)}")
    lines.append("")

    lines.append("nets by own figures")
    for kind in ("all", "reset", "clock", "scan_en", "scan_mode"):
        group = list(nets) if kind == "all" else sorted(classes[kind])
        counts = []
        for key in ("share", "neighbour"):
            for limit in (args.threshold, 0.5):
                counts.append(sum(1 for name in group if figures[name][key] > limit))
        largest = max(group, key=lambda name: figures[name]["share"])
        lines.append(f"  {kind:<10} {len(group):>6} nets; share over {args.threshold:g} {counts[0]}, over 0.5 {counts[1]}; "
                     f"worst over {args.threshold:g} {counts[2]}, over 0.5 {counts[3]}; largest share {figures[largest]['share']:.3f} ({largest})")
    lines.append("")
    lines.append("longest nets with a share over the threshold")
    lines.append(header)
    exposed = sorted((name for name in nets if figures[name]["share"] > args.threshold),
                     key=lambda name: -sum(layer_lengths(def_nets[name]).values()))
    for name in exposed[:25]:
        figure = figures[name]
        length = sum(layer_lengths(def_nets[name]).values())
        router = f"{estimates[name]:.2f}" if name in estimates else "-"
        lines.append(f"{name:<44} {kinds(name):<15} {driver_text(name):<44} {length:>8.1f} {router:>6} "
                     f"{figure['share']:>6.3f} {figure['neighbour']:>6.3f} {figure['total']:>8.2f}  "
                     f"{layer_text(name)}; {neighbours_text(name)}")
    lines.append("")

    # routes from reset ports to the first logic, segment by segment
    beside = Beside(def_nets) if args.route else None
    for port in args.route:
        if port not in design["pins"]:
            sys.exit(f"crosstalk: no port {port}")
        shapes = design["pins"][port]["shapes"]
        if not shapes:
            sys.exit(f"crosstalk: port {port} has no shape")
        layer, (x1, y1, x2, y2) = shapes[0]
        lines.append(f"route of {port} from its port ({short_layer(layer)} at {(x1 + x2) / 2:.2f}, {(y1 + y2) / 2:.2f}) to its first logic")
        start = ((x1 + x2) / 2, (y1 + y2) / 2)
        pending = [(design["pins"][port]["net"], start, 0.0)]
        walked = 0
        total_length = 0.0
        beside_clock = 0.0
        while pending:
            name, start, before = pending.pop(0)
            walked += 1
            if walked > 30:
                lines.append("  more than 30 nets, the rest is left out")
                break
            if name not in nets:
                sys.exit(f"crosstalk: {name} on the route of {port} has no parasitics")
            figure = figures[name]
            length = sum(layer_lengths(def_nets[name]).values())
            lines.append(f"  net {name}: driver {driver_text(name)}, {length:.1f} um from {before:.1f} um, total {figure['total']:.2f} fF, "
                         f"coupled {figure['coupled']:.2f} fF, share {figure['share']:.3f}, worst {figure['neighbour']:.3f}")
            for instance, pin, cell in loads[name]:
                place = design["components"].get(instance, {})
                where = f" at {place['x']:.2f}, {place['y']:.2f}" if place.get("x") is not None else ""
                lines.append(f"    load {instance}/{pin} ({cell}){where}")
            for layer, first, last in ordered_segments(def_nets[name], start):
                span = abs(last[0] - first[0]) + abs(last[1] - first[1])
                if span < 0.05:
                    continue
                lines.append(f"    {short_layer(layer):<4} ({first[0]:.2f}, {first[1]:.2f}) to ({last[0]:.2f}, {last[1]:.2f})  {span:.2f}")
                if span < 5:
                    continue
                pitch = layers.get(layer, {}).get("pitch", 0.0)
                found = beside.near(layer, first, last, args.reach * pitch, name)
                for other, (overlap, distance) in sorted(found.items(), key=lambda item: -item[1][0]):
                    if overlap < 1:
                        continue
                    coupled = nets[name]["coupled"].get(other, 0.0)
                    tracks = round(distance / pitch)
                    lines.append(f"      beside {other} ({kinds(other)}, driver {driver_text(other)}) for {overlap:.1f} um, "
                                 f"{distance:.2f} um apart ({tracks} track{'s' if tracks != 1 else ''}), "
                                 f"{coupled:.2f} fF to it over the whole net")
                clocked = [overlap for other, (overlap, _) in found.items() if other in classes["clock"]]
                beside_clock += max(clocked, default=0.0)
            total_length += length
            repeaters = [(instance, cell) for instance, pin, cell in loads[name] if cell and cells[cell]["repeats"] == [pin]]
            if len(repeaters) > 1:
                lines.append(f"    forks into {len(repeaters)} repeaters, which are not followed")
                continue
            for instance, cell in repeaters:
                place = design["components"].get(instance, {})
                for other, _ in routes.get((instance, cells[cell]["output"]), []):
                    pending.append((other, (place.get("x") or 0.0, place.get("y") or 0.0), before + length))
        lines.append(f"  {total_length:.1f} um of wire read, {beside_clock:.1f} um of it beside a clock wire within {args.reach:g} tracks")
        lines.append("")

    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"crosstalk on {args.level}: {len(estimates)} nets named by the router, {len(listed)} listed, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
