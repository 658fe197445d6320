#!/usr/bin/env python3
"""Crosstalk check of a routed level: the router's trial repair, and a held-node estimate of every
asynchronous reset and clock net against the input thresholds of the cells that it drives."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

from check_result import CannotRun, cannot_run, need, write
from crosstalk import Unreadable, classify, expand, read_cells, read_sdc, read_spef
from layout_def import read_def

CORNERS = ("slow", "fast")
QUIET = ("reset", "scan_en", "scan_mode")
SLEW_VARIABLES = {"input_net_transition", "input_transition_time", "related_pin_transition"}
LOAD_VARIABLE = "total_output_net_capacitance"
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.groups = []


STATEMENT = re.compile(r"""\s*(?:
    (?P<close>\})
  | (?P<name>[A-Za-z_][\w.]*)\s*
    (?: :\s*(?P<value>"[^"]*"|[^;\n]*)\s*;?
      | \((?P<args>[^)]*)\)\s*(?P<open>\{)?\s*;? )
)""", re.X)


def words(text):
    return [part.strip().strip('"').strip() for part in re.findall(r'\s*(?:"[^"]*"|[^,"]+)', text) if part.strip()]


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("file", [])
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = STATEMENT.match(text, position)
        if not match or match.end() == position:
            raise CannotRun(f"{path}: unread Liberty near: {text[position:position + 60].strip()}")
        position = match.end()
        if match.group("close"):
            stack.pop()
            if not stack:
                raise CannotRun(f"{path}: unbalanced braces")
            continue
        name = match.group("name")
        if match.group("value") is not None:
            stack[-1].simple.setdefault(name, match.group("value").strip().strip('"'))
        elif match.group("open"):
            group = Group(name, words(match.group("args")))
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].complex.setdefault(name, []).append(words(match.group("args")))
    if len(stack) != 1:
        raise CannotRun(f"{path}: ends inside a group")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups")
    return libraries[0]


class Curve:
    """A delay or transition table at its smallest input slew, as a function of load in pF."""

    def __init__(self, loads, values):
        if not loads or len(loads) != len(values):
            raise ValueError("table shape")
        self.loads = loads
        self.values = values

    def segment(self, load):
        if len(self.loads) == 1:
            return None
        index = 0
        while index < len(self.loads) - 2 and load > self.loads[index + 1]:
            index += 1
        return index

    def at(self, load):
        index = self.segment(load)
        if index is None:
            return self.values[0]
        x1, x2 = self.loads[index], self.loads[index + 1]
        y1, y2 = self.values[index], self.values[index + 1]
        return y1 + (y2 - y1) * (load - x1) / (x2 - x1)

    def slope(self, load):
        index = self.segment(load)
        if index is None:
            return 0.0
        return (self.values[index + 1] - self.values[index]) / (self.loads[index + 1] - self.loads[index])


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


class Library:
    def __init__(self, path):
        group = parse_liberty(path)
        self.path = path
        self.name = group.args[0] if group.args else Path(path).stem
        attributes = group.simple
        time_unit = attributes.get("time_unit", "1ns")
        if time_unit.replace(" ", "").lower() not in ("1ns",):
            raise CannotRun(f"{path}: time unit {time_unit}, not 1ns")
        load_unit = [arg.lower() for arg in group.complex.get("capacitive_load_unit", [["1", "pf"]])[0]]
        self.load_scale = float(load_unit[0]) * {"pf": 1.0, "ff": 1e-3}[load_unit[1]]
        self.threshold = {}
        for edge in ("rise", "fall"):
            value = attributes.get(f"input_threshold_pct_{edge}")
            self.threshold[edge] = float(value) if value is not None else None
        self.span = {}
        for edge in ("rise", "fall"):
            lower = attributes.get(f"slew_lower_threshold_pct_{edge}")
            upper = attributes.get(f"slew_upper_threshold_pct_{edge}")
            if lower is None or upper is None:
                raise CannotRun(f"{path}: no slew thresholds for {edge}")
            self.span[edge] = (float(upper) - float(lower)) / 100.0
        self.derate = float(attributes.get("slew_derate_from_library", "1"))
        self.templates = {}
        for template in group.groups:
            if template.kind == "lu_table_template":
                variables = [template.simple.get(f"variable_{index}") for index in (1, 2, 3)]
                indices = [numbers(template.complex.get(f"index_{index}", [[]])[0]) for index in (1, 2, 3)]
                self.templates[template.args[0]] = (variables, indices)
        self.cells = {}
        for cell in group.groups:
            if cell.kind == "cell":
                self.cells[cell.args[0]] = self.read_cell(cell)

    def read_cell(self, cell):
        pins = {}

        def merge(name, attributes, timings):
            pin = pins.setdefault(name, {"direction": None, "function": None, "capacitance": None, "threshold": {}, "timings": []})
            for key in ("direction", "function"):
                if pin[key] is None and key in attributes:
                    pin[key] = attributes[key].replace(" ", "")
            if pin["capacitance"] is None:
                for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
                    if key in attributes:
                        pin["capacitance"] = float(attributes[key]) * self.load_scale * 1000.0
                        break
            for edge in ("rise", "fall"):
                key = f"input_threshold_pct_{edge}"
                if key in attributes and edge not in pin["threshold"]:
                    pin["threshold"][edge] = float(attributes[key])
            pin["timings"] += timings

        for group in cell.groups:
            if group.kind == "pin":
                for name in [bit for arg in group.args for bit in expand(arg)]:
                    merge(name, group.simple, self.read_timings(group))
            elif group.kind == "bus":
                inherited = self.read_timings(group)
                bits = []
                for pin in group.groups:
                    if pin.kind != "pin":
                        continue
                    for name in [bit for arg in pin.args for bit in expand(arg)]:
                        merge(name, {**group.simple, **pin.simple}, self.read_timings(pin))
                        bits.append(name)
                for name in dict.fromkeys(bits):
                    pins[name]["timings"] += inherited
        return pins

    def read_timings(self, group):
        timings = []
        for timing in group.groups:
            # the partition's view gives its clock insertion as arcs on the clock pin
            if timing.kind != "timing" or timing.simple.get("timing_type", "").endswith("clock_tree_path"):
                continue
            tables = {}
            for table in timing.groups:
                if table.kind in TABLES:
                    tables[table.kind] = self.curve(table)
            if tables:
                timings.append({"related": timing.simple.get("related_pin", ""),
                                "type": timing.simple.get("timing_type", "combinational"), "tables": tables})
        return timings

    def curve(self, table):
        """The table's row or column at its smallest input slew, loads in pF and times in ns."""
        template = table.args[0] if table.args else "scalar"
        values = [numbers([row]) for row in table.complex.get("values", [[]])[0]]
        if template == "scalar":
            return Curve([0.0], [values[0][0]])
        if template not in self.templates:
            raise CannotRun(f"{self.path}: table template {template} is not defined")
        variables, indices = self.templates[template]
        indices = [numbers(table.complex[f"index_{index}"][0]) if f"index_{index}" in table.complex else indices[index - 1]
                   for index in (1, 2, 3)]
        used = [variable for variable in variables if variable]
        if LOAD_VARIABLE not in used or len(used) > 2 or any(v != LOAD_VARIABLE and v not in SLEW_VARIABLES for v in used):
            raise CannotRun(f"{self.path}: table {template} over {used}, not input slew and load")
        scale = self.load_scale
        if len(used) == 1:
            return Curve([value * scale for value in indices[0]], values[0])
        if variables[0] == LOAD_VARIABLE:
            loads, slews = indices[0], indices[1]
            first = min(range(len(slews)), key=lambda index: slews[index])
            column = [row[first] for row in values]
            return Curve([value * scale for value in loads], column)
        slews, loads = indices[0], indices[1]
        first = min(range(len(slews)), key=lambda index: slews[index])
        return Curve([value * scale for value in loads], values[first])


class Corner:
    def __init__(self, name, liberties):
        self.name = name
        self.libraries = [Library(need(path)) for path in liberties]
        self.cells = {}
        for library in self.libraries:
            for cell, pins in library.cells.items():
                self.cells.setdefault(cell, (library, pins))

    def pin(self, cell, pin):
        if cell not in self.cells:
            raise CannotRun(f"{self.name}: cell {cell} is in no Liberty file")
        library, pins = self.cells[cell]
        if pin not in pins:
            raise CannotRun(f"{self.name}: {cell} has no pin {pin} in {library.name}")
        return library, pins[pin]

    def resistance(self, cell, pin, load):
        """Holding resistance in kOhm: the steepest delay slope against load at the smallest input
        slew over every arc and edge of the pin, divided by ln 2 because a step into RC reaches
        half swing after RC ln 2."""
        library, data = self.pin(cell, pin)
        slopes = [timing["tables"][edge].slope(load) for timing in data["timings"]
                  for edge in ("cell_rise", "cell_fall") if edge in timing["tables"]]
        if not slopes:
            return None
        return max(slopes) / math.log(2)

    def edge(self, cell, pin, load):
        """Fastest full-swing edge in ns: the output transition at the load, scaled from the
        library's slew thresholds to the whole swing."""
        library, data = self.pin(cell, pin)
        edges = []
        for timing in data["timings"]:
            for table, edge in (("rise_transition", "rise"), ("fall_transition", "fall")):
                if table in timing["tables"]:
                    edges.append(timing["tables"][table].at(load) * library.derate / library.span[edge])
        if not edges:
            raise CannotRun(f"{self.name}: {cell}/{pin} has no transition table in {library.name}")
        return max(min(edges), 1e-3)

    def thresholds(self, cell, pin):
        library, data = self.pin(cell, pin)
        found = {}
        for edge in ("rise", "fall"):
            if edge in data["threshold"]:
                found[edge] = (data["threshold"][edge], f"pin {cell}/{pin}")
            elif library.threshold[edge] is not None:
                found[edge] = (library.threshold[edge], f"library {library.name}")
            else:
                return None
        return found


def read_estimates(path, level, database):
    text = Path(need(path)).read_text()
    record = {"ran": False, "level": None, "database": None, "corner": None, "found": None, "named": None, "nets": []}
    for line in text.splitlines():
        fields = line.split()
        if fields == ["repair", "ran"]:
            record["ran"] = True
        elif len(fields) == 2 and fields[0] in ("level", "database", "corner"):
            record[fields[0]] = fields[1]
        elif len(fields) == 2 and fields[0] in ("found", "named") and fields[1].isdigit():
            record[fields[0]] = int(fields[1])
        elif len(fields) == 3 and fields[0] == "estimate":
            record["nets"].append((fields[1], float(fields[2])))
        elif fields:
            raise CannotRun(f"{path}: unread line: {line}")
    if not record["ran"]:
        raise CannotRun(f"{path}: no line says that the repair ran")
    if record["found"] is None or record["named"] is None or record["named"] != len(record["nets"]):
        raise CannotRun(f"{path}: the counts of the repair were not read in full")
    if record["level"] != level:
        raise CannotRun(f"{path}: estimate of level {record['level']}, not {level}")
    if record["database"] is None or os.path.normpath(record["database"]) != os.path.normpath(database):
        raise CannotRun(f"{path}: estimate of database {record['database']}, not {database}")
    return record


def driving_pin(path):
    text = Path(path).read_text()
    found = re.search(r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)(?:\s+-pin\s+(\S+))?", text, re.M)
    if not found:
        raise CannotRun(f"{path}: no driving cell for the ports")
    return found.group(1), found.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level, beside its database")
    parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("CORNER", "PATH"))
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "PATH"),
                        help="Liberty of every cell, macro and partition at the corner")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the ports' driving cell")
    parser.add_argument("--estimates", required=True, help="the router's trial repair, as tools/crosstalk.tcl writes it")
    parser.add_argument("--worst", type=int, default=5, help="nets of each class listed with their figures")
    parser.add_argument("--show", action="append", default=[], help="net whose figures are listed in any case")
    parser.add_argument("--margin", type=float, default=0.8, help="share of the bound above which a passing net is listed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = f"crosstalk on {args.level}: the router's trial repair and a held-node estimate of every reset and clock net"
    spefs = dict(args.spef)
    liberties = {corner: [path for name, path in args.liberty if name == corner] for corner in CORNERS}
    inputs = [args.estimates, args.def_file] + [spefs.get(corner) for corner in CORNERS] + [args.sdc] + \
        [path for corner in CORNERS for path in liberties[corner]]

    try:
        if sorted(spefs) != sorted(CORNERS) or any(not liberties[corner] for corner in CORNERS):
            raise CannotRun("parasitics and Liberty are needed for the slow and the fast corner")
        database = str(Path(args.def_file).with_suffix(".odb"))
        router = read_estimates(args.estimates, args.level, database)
        driver_cell, driver_pin = driving_pin(need(args.sdc))
        _, output_load = read_sdc(args.sdc)
        design = read_def(need(args.def_file), {}, routing=False)
        routes = {}
        for name, net in design["nets"].items():
            for instance, pin in net["pins"]:
                routes.setdefault((instance, pin), []).append((name, net))
        corners = {corner: Corner(corner, liberties[corner]) for corner in CORNERS}
        parasitics = {corner: read_spef(need(spefs[corner])) for corner in CORNERS}
        if set(parasitics["slow"]) != set(parasitics["fast"]):
            raise CannotRun("the slow and fast parasitics hold different nets")
        nets = parasitics["slow"]
        missing = [name for name in nets if name not in design["nets"]]
        if missing:
            raise CannotRun(f"{len(missing)} nets of the parasitics are not in the DEF, first {missing[0]}")
        classes, drivers, loads = classify(nets, read_cells(liberties["slow"]), design["nets"], routes)
        for kind in ("reset", "clock"):
            if not classes[kind]:
                raise CannotRun(f"no {kind} net found")
        for name, _ in router["nets"]:
            if name not in nets:
                raise CannotRun(f"the router names {name}, which the parasitics lack")
        if driver_pin is None:
            raise CannotRun(f"{args.sdc}: the driving cell names no pin")
        for corner in corners.values():
            corner.pin(driver_cell, driver_pin)
    except (CannotRun, Unreadable, OSError, ValueError) as reason:
        return cannot_run(args.out, title, reason, inputs)

    victims = sorted(classes["reset"] | classes["clock"])
    quiet = set().union(*(classes[kind] for kind in QUIET))

    def kind(name):
        named = [label for label in ("reset", "clock", "scan_en", "scan_mode") if name in classes[label]]
        return ",".join(named) or "signal"

    def driver_of(name):
        instance, pin, cell = drivers.get(name, (None, None, None))
        if instance is None:
            return None
        if instance == "PIN":
            return driver_cell, driver_pin, f"port {pin} ({driver_cell} stated)"
        if cell is None:
            return None
        return cell, pin, f"{instance}/{pin} ({cell})"

    failures = []
    notes = []
    tied = set()
    results = {}
    bounds = {}
    try:
        for corner_name, corner in corners.items():
            spef = parasitics[corner_name]

            # total capacitance of every net, wire and load pins, in fF
            totals = {}
            for name, net in spef.items():
                pins = 0.0
                for instance, pin, cell in loads[name]:
                    if instance == "PIN":
                        pins += output_load
                        continue
                    if cell is None:
                        raise CannotRun(f"{name}: load {instance}/{pin} has no cell in the parasitics")
                    capacitance = corner.pin(cell, pin)[1]["capacitance"]
                    if capacitance is None:
                        raise CannotRun(f"{corner_name}: {cell}/{pin} has no capacitance")
                    pins += capacitance
                totals[name] = net["total"] + pins

            # fastest edge of each neighbour that switches
            edges = {}

            def neighbour_edge(other):
                if other not in edges:
                    found = driver_of(other)
                    if found is None:
                        edges[other] = None
                    else:
                        cell, pin, _ = found
                        constant = corner.pin(cell, pin)[1]["function"] in ("0", "1")
                        edges[other] = "tie" if constant else corner.edge(cell, pin, totals[other] / 1000.0)
                return edges[other]

            for name in victims:
                found = driver_of(name)
                if found is None:
                    failures.append(f"{name} ({kind(name)}): its driver is not resolved")
                    continue
                cell, pin, text = found
                capacitance = totals[name] / 1000.0
                wire = spef[name]["resistance"] / 1000.0

                # A tie cell has no delay table. Its net is taken as undriven, the limit of a large
                # holding resistance, which bounds the estimate from above.
                if corner.pin(cell, pin)[1]["function"] in ("0", "1"):
                    driver = math.inf
                    tied.add(name)
                else:
                    driver = corner.resistance(cell, pin, capacitance)
                if driver is None:
                    failures.append(f"{name} ({kind(name)}): its driver {text} has no delay table")
                    continue
                held = driver + wire
                peaks = []
                for other, coupling in spef[name]["coupled"].items():
                    if other in quiet:
                        continue
                    edge = neighbour_edge(other)
                    if edge == "tie":
                        continue
                    if edge is None:
                        failures.append(f"{name} ({kind(name)}): the driver of its neighbour {other} is not resolved")
                        continue
                    coupled = coupling / 1000.0
                    if math.isinf(held):
                        peak = coupled / capacitance
                    else:
                        peak = held * coupled / edge * (1.0 - math.exp(-edge / (held * capacitance)))
                    peaks.append((peak, other, coupling, edge))
                peaks.sort(reverse=True)
                estimate = sum(peak for peak, *_ in peaks)

                # bound from the input thresholds of every load
                if (name, corner_name) not in bounds:
                    lowest = None
                    for instance, load_pin, load_cell in loads[name]:
                        if instance == "PIN":
                            failures.append(f"{name} ({kind(name)}): drives port {load_pin}, which has no input threshold")
                            continue
                        limits = corner.thresholds(load_cell, load_pin)
                        if limits is None:
                            failures.append(f"{name} ({kind(name)}): no input threshold for {load_cell}/{load_pin}")
                            continue
                        (rise, rise_source), (fall, fall_source) = limits["rise"], limits["fall"]
                        value = min(rise, 100.0 - fall) / 100.0
                        source = rise_source if rise_source == fall_source else f"{rise_source} and {fall_source}"
                        candidate = (value, f"input_threshold_pct_rise {rise:g} and input_threshold_pct_fall {fall:g}", source)
                        if lowest is None or candidate[0] < lowest[0]:
                            lowest = candidate
                    if lowest is None and not loads[name]:
                        failures.append(f"{name} ({kind(name)}): drives no load")
                    bounds[(name, corner_name)] = lowest
                bound = bounds.get((name, corner_name))
                results.setdefault(name, []).append({
                    "corner": corner_name, "estimate": estimate, "bound": bound, "driver": text,
                    "driver_r": driver, "wire_r": wire, "capacitance": totals[name], "peaks": peaks})
    except (CannotRun, Unreadable, ValueError) as reason:
        return cannot_run(args.out, title, reason, inputs)

    # worse corner of each net, by estimate against its bound
    judged = {}
    for name, measured in results.items():
        bounded = [figure for figure in measured if figure["bound"] is not None]
        if not bounded:
            continue
        judged[name] = max(bounded, key=lambda figure: figure["estimate"] / figure["bound"][0])
    over = sorted((name for name, figure in judged.items() if figure["estimate"] > figure["bound"][0]),
                  key=lambda name: -judged[name]["estimate"] / judged[name]["bound"][0])
    near = sorted((name for name, figure in judged.items()
                   if args.margin * figure["bound"][0] < figure["estimate"] <= figure["bound"][0]),
                  key=lambda name: -judged[name]["estimate"] / judged[name]["bound"][0])
    worst = sorted(judged, key=lambda name: -judged[name]["estimate"] / judged[name]["bound"][0])

    def line(name):
        figure = judged[name]
        neighbours = ", ".join(f"{other} {coupling:.2f} fF edge {edge:.3f} ns peak {peak:.3f}"
                               for peak, other, coupling, edge in figure["peaks"][:3]) or "none switching"
        if math.isinf(figure["driver_r"]):
            held = f"R unbounded (tie cell, {figure['wire_r']:.3f} kOhm wire)"
        else:
            held = (f"R {figure['driver_r'] + figure['wire_r']:.3f} kOhm "
                    f"({figure['driver_r']:.3f} driver, {figure['wire_r']:.3f} wire)")
        others = ", ".join(f"{other['estimate']:.3f} at {other['corner']}" for other in results[name] if other is not figure)
        return (f"{name} ({kind(name)}): {figure['estimate']:.3f} of the supply at {figure['corner']} ({others}), bound {figure['bound'][0]:.2f}, "
                f"driver {figure['driver']}, {held}, C {figure['capacitance']:.2f} fF; {neighbours}")

    figures = [f"router: trial repair on {router['database']} at the {router['corner']} corner finds {router['found']} nets "
               f"at risk and names {router['named']}"]
    for name, share in sorted(router["nets"], key=lambda item: -item[1]):
        figures.append(f"router names {name} ({kind(name)}): may move by {share:.2f} of the supply")
        failures.append(f"the router names {name} at {share:.2f}")
        if name in judged:
            figures.append("named by the router: " + line(name))
    counts = {label: sum(1 for name in judged if name in classes[label]) for label in ("reset", "clock")}
    figures.append(f"held node: {len(judged)} nets judged at {' and '.join(CORNERS)} ({counts['reset']} reset, {counts['clock']} clock), "
                   f"{len(over)} over their bound, {len(near)} above {args.margin:g} of it")
    for value in sorted({figure["bound"][0] for figure in judged.values()}):
        count = sum(1 for figure in judged.values() if figure["bound"][0] == value)
        for rule in sorted({bound[1] for bound in bounds.values() if bound and bound[0] == value}):
            found = sorted({bound[2] for bound in bounds.values() if bound and bound[0] == value and bound[1] == rule})
            figures.append(f"bound {value:.2f} for {count} nets, from {rule} of the loads, in " + ", ".join(found))
    for label in ("reset", "clock"):
        group = [name for name in worst if name in classes[label]]
        if group:
            figures.append(f"{label}: worst {judged[group[0]]['estimate']:.3f} of the supply ({group[0]} at {judged[group[0]]['corner']}), "
                           f"{sum(1 for name in group if judged[name]['estimate'] > 0.5 * judged[name]['bound'][0])} nets above half their bound")
    for name in over:
        figures.append("over its bound: " + line(name))
        failures.append(f"{name} held-node estimate {judged[name]['estimate']:.3f} over {judged[name]['bound'][0]:.2f}")
    for name in near:
        figures.append(f"above {args.margin:g} of its bound: " + line(name))
    for label in ("reset", "clock"):
        for name in [name for name in worst if name in classes[label]][:args.worst]:
            if name not in over and name not in near:
                figures.append(f"worst {label}: " + line(name))
    for name in args.show:
        if name in judged:
            figures.append("shown: " + line(name))
        else:
            figures.append(f"shown: {name} is no reset or clock net of this level ({kind(name) if name in nets else 'absent'})")
    for name in sorted(tied):
        if name in judged and name not in over and name not in near:
            figures.append("tie: " + line(name))

    limit = ("the trial repair names no net, and no asynchronous reset or clock net has a held-node estimate, every switching "
             "neighbour moving at once, above min(input_threshold_pct_rise, 100 - input_threshold_pct_fall) / 100 of the "
             "cells that it drives, at the slow or the fast corner")
    notes += [f"failed: {failure}" for failure in dict.fromkeys(failures)]
    if tied:
        notes.append(f"driven by a tie cell, judged as undriven (coupling to switching neighbours over total): {', '.join(sorted(tied))}")
    notes.append("estimate: sum over switching neighbours of R Cc / t (1 - exp(-t / (R C))), R the driver's delay slope "
                 "against load at the smallest input slew over ln 2 plus every resistor of the net, C the net's wire and "
                 "load pins, t the neighbour's fastest output transition at its load over the slew-threshold span")
    notes.append(f"quiet neighbours: reset, scan_en, scan_mode and tie nets ({len(quiet)} nets); ports are driven by "
                 f"{driver_cell}/{driver_pin} as the constraints state")
    return write(args.out, title, figures, limit, not failures, inputs, notes)


if __name__ == "__main__":
    sys.exit(main())
