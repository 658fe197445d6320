#!/usr/bin/env python3
"""Compares a level's hand-off views of two releases and writes the changes for the integration notes."""

import argparse
import difflib
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
SUPPLY_USES = ("POWER", "GROUND")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
LARGEST = 10


# LEF

def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def read_shapes(tokens, index):
    """Shapes of a PORT or OBS block as (layer, kind, coordinates in database units)."""
    shapes = []
    layer = None
    while tokens[index] != "END":
        words, index = statement(tokens, index)
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            coordinates = [word for word in words[1:] if word not in ("MASK", "ITERATE")]
            if "MASK" in words:
                coordinates = coordinates[1:]
            shapes.append((layer, keyword, tuple(round(float(value) * 1000) for value in coordinates)))
        elif keyword == "VIA":
            shapes.append((words[-1], "VIA", tuple(round(float(value) * 1000) for value in words[1:3])))
    return shapes, index + 1


def read_pin(tokens, index, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shape": None, "ports": [], "antenna": {}}
    oxide = "OXIDE1"
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] == "PORT":
            shapes, index = read_shapes(tokens, index + 1)
            pin["ports"].append(sorted(shapes))
            continue
        words, index = statement(tokens, index)
        keyword = words[0]
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "SHAPE":
            pin["shape"] = words[1]
        elif keyword == "ANTENNAMODEL":
            oxide = words[1]
        elif keyword.startswith("ANTENNA"):
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""

            # gate area and the ratios belong to the oxide model stated before them
            model = oxide if keyword.startswith(("ANTENNAGATEAREA", "ANTENNAMAX")) else ""
            key = (keyword, layer, model)
            pin["antenna"][key] = pin["antenna"].get(key, 0.0) + float(words[1])
    return pin, index + 2


def read_lef(path):
    tokens = lef_tokens(Path(path).read_text())
    macro = {"name": None, "class": None, "size": None, "origin": None, "foreign": None, "pins": {}, "order": [], "obs": []}
    index = 0
    while index < len(tokens) and tokens[index] != "MACRO":
        index += 1
    if index == len(tokens):
        raise ValueError(f"{path}: no MACRO")
    macro["name"] = tokens[index + 1]
    index += 2
    while not (tokens[index] == "END" and tokens[index + 1] == macro["name"]):
        keyword = tokens[index]
        if keyword == "PIN":
            pin, index = read_pin(tokens, index + 2, tokens[index + 1])
            macro["pins"][pin["name"]] = pin
            macro["order"].append(pin["name"])
            continue
        if keyword == "OBS":
            shapes, index = read_shapes(tokens, index + 1)
            macro["obs"] += shapes
            continue
        words, index = statement(tokens, index)
        if keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "FOREIGN":
            macro["foreign"] = " ".join(words[1:])
    return macro


def lef_line_kinds(path):
    """Every line of a LEF file with the block it stands in and what it is."""
    lines = []
    block = "header"
    in_port = False
    in_macro = False
    for raw in Path(path).read_text().splitlines():
        words = raw.split()
        keyword = words[0] if words else ""
        if keyword.startswith("#"):
            lines.append((block, "comments", raw))
            continue
        if keyword == "MACRO":
            in_macro = True
            block = "macro"
        elif in_macro and keyword == "PIN":
            block = ("pin", words[1])
        elif in_macro and keyword == "OBS":
            block = "obs"

        if block == "header" or not words:
            kind = "file header" if block == "header" else "blank lines"
        elif block == "obs":
            kind = "obstructions"
        elif block == "macro":
            kind = {"SIZE": "size", "CLASS": "class", "FOREIGN": "origin and foreign", "ORIGIN": "origin and foreign",
                    "MACRO": "macro name", "END": "macro name"}.get(keyword, f"macro {keyword}")
        elif keyword == "PORT" or in_port:
            kind = "pin shapes"
            in_port = not (keyword == "END" and len(words) == 1)
        elif keyword.startswith("ANTENNA"):
            kind = keyword
        elif keyword in ("DIRECTION", "USE", "SHAPE"):
            kind = "direction and use"
        else:
            kind = "pin names"
        lines.append((block, kind, raw))

        if block == "obs" and keyword == "END" and len(words) == 1:
            block = "macro"
        elif isinstance(block, tuple) and keyword == "END" and len(words) == 2 and words[1] == block[1]:
            block = "macro"
        elif keyword == "END" and len(words) == 2 and in_macro and block == "macro" and words[1] != "UNITS":
            in_macro = False
            block = "header"
    return lines


def line_changes(old_path, new_path):
    """Lines removed and added by kind, after aligning the files block by block."""
    blocks = {}
    for side, path in (("old", old_path), ("new", new_path)):
        for block, kind, text in lef_line_kinds(path):
            blocks.setdefault(block, {"old": [], "new": []})[side].append((kind, text))
    counts = defaultdict(lambda: [0, 0, 0, 0])
    for sides in blocks.values():
        for side, column in (("old", 0), ("new", 1)):
            for kind, _ in sides[side]:
                counts[kind][column] += 1
        old_text = [text.strip() for _, text in sides["old"]]
        new_text = [text.strip() for _, text in sides["new"]]
        matcher = difflib.SequenceMatcher(None, old_text, new_text, autojunk=False)
        for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
            if tag == "equal":
                continue
            for kind, _ in sides["old"][old_start:old_end]:
                counts[kind][2] += 1
            for kind, _ in sides["new"][new_start:new_end]:
                counts[kind][3] += 1
    return counts


def covered_area(rects):
    """Area covered by a set of rectangles in database units squared, overlaps counted once."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\s+|\\', re.S)


def liberty_tokens(text):
    for token in LIBERTY_TOKEN.findall(text):
        if token.isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1]
        if following == ":":
            stack[-1].attributes[token] = tokens[index + 2]
            index += 3
            continue
        if following != "(":
            raise ValueError(f"{path}: unexpected '{following}' after '{token}'")
        close = tokens.index(")", index)
        args = [word for word in tokens[index + 2:close] if word != ","]
        if close + 1 < len(tokens) and tokens[close + 1] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index = close + 2
        else:
            stack[-1].complex[token].append(args)
            index = close + 1
    libraries = root.children("library")
    if not libraries:
        raise ValueError(f"{path}: no library group")
    return libraries[0]


def unit_scale(text, units):
    found = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not found or found.group(2).lower() not in units:
        raise ValueError(f"unknown unit {text}")
    return float(found.group(1)) * units[found.group(2).lower()]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_of(group, templates):
    template = templates.get(group.args[0] if group.args else "scalar", {})
    indexes = []
    for axis in (1, 2, 3):
        given = group.complex.get(f"index_{axis}") or template.get(f"index_{axis}")
        if given:
            indexes.append(numbers(given[0][0]))
    variables = [template.get(f"variable_{axis}") for axis in (1, 2, 3) if template.get(f"variable_{axis}")]
    rows = [numbers(row) for row in group.complex["values"][0]]
    return {"variables": variables, "indexes": indexes, "values": rows}


def interpolate(points, values, point):
    if len(points) == 1:
        return values[0]
    place = 1
    while place < len(points) - 1 and point > points[place]:
        place += 1
    low, high = points[place - 1], points[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (point - low) / (high - low)


def sample(table, point):
    """A table's value at one point of its own variables, linear inside and beyond the index."""
    values = table["values"]
    indexes = table["indexes"]
    if len(indexes) <= 1 and len(values) == 1:
        return interpolate(indexes[0], values[0], point[0]) if indexes else values[0][0]
    column = [interpolate(indexes[1], row, point[1]) for row in values]
    return interpolate(indexes[0], column, point[0])


def table_points(table):
    indexes = table["indexes"]
    if not indexes:
        return [()]
    if len(indexes) == 1:
        return [(value,) for value in indexes[0]]
    return [(first, second) for first in indexes[0] for second in indexes[1]]


def inside(point, table):
    for value, index in zip(point, table["indexes"]):
        margin = 1e-3 * (index[-1] - index[0]) + 1e-6
        if value < index[0] - margin or value > index[-1] + margin:
            return False
    return True


def table_change(old, new):
    """Largest signed change of a table over the index points of both tables where their ranges overlap.

    Returns the change and whether part of either range was left out, or None when the axes differ.
    """
    if old["variables"] != new["variables"] or len(old["indexes"]) != len(new["indexes"]) or len(old["indexes"]) > 2:
        return None
    points = [point for point in table_points(old) if inside(point, new)]
    points += [point for point in table_points(new) if inside(point, old)]
    if not points:
        return None
    worst = 0.0
    for point in points:
        change = sample(new, point) - sample(old, point)
        if abs(change) > abs(worst):
            worst = change
    return worst, len(points) < len(table_points(old)) + len(table_points(new))


TIMING_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint",
                 "retaining_rise", "retaining_fall")

KIND_NAMES = {
    "setup": "setup constraint", "hold": "hold constraint", "recovery": "recovery constraint",
    "removal": "removal constraint", "min_pulse_width": "minimum pulse width", "minimum_period": "minimum period",
    "min_clock_tree_path": "clock insertion, minimum", "max_clock_tree_path": "clock insertion, maximum",
    "combinational": "combinational delay", "edge": "clock to output", "three_state": "three-state delay",
    "skew": "skew constraint", "nochange": "no-change constraint", "non_seq": "non-sequential constraint",
}


def outside_load(table, pin):
    """The table with its load index less the pin's own capacitance, so that both releases see the same outside load."""
    if "total_output_net_capacitance" not in table["variables"]:
        return table
    own = max(pin.get("rise_capacitance", 0.0), pin.get("fall_capacitance", 0.0)) or pin.get("capacitance", 0.0)
    axis = table["variables"].index("total_output_net_capacitance")
    indexes = [list(index) for index in table["indexes"]]
    indexes[axis] = [value - own for value in indexes[axis]]
    return dict(table, indexes=indexes)


def arc_kind(timing_type, table, early):
    base = next((name for key, name in KIND_NAMES.items() if key in timing_type), timing_type)
    if table.endswith("transition"):
        base = f"{base}, output transition" if base != "clock to output" else "output transition"
    elif base == "clock to output":
        base = "clock to output delay"
    return f"{base} (early)" if early else base


def read_model(path):
    library = read_liberty(path)
    time_scale = unit_scale(library.attributes.get("time_unit", "1ns"), {"ns": 1000.0, "ps": 1.0, "us": 1e6})
    load = library.complex.get("capacitive_load_unit", [["1", "pF"]])[0]
    load_scale = float(load[0]) * {"pf": 1000.0, "ff": 1.0}[load[1].lower()]
    templates = {}
    for template in library.groups:
        if template.kind.endswith("_template") and template.args:
            entry = dict(template.attributes)
            for name, given in template.complex.items():
                entry[name] = given
            templates[template.args[0]] = entry
    cells = library.children("cell")
    if not cells:
        raise ValueError(f"{path}: no cell group")
    cell = cells[0]

    pins = {}
    arcs = {}
    for holder in [cell] + cell.children("bus") + cell.children("bundle"):
        for pin in holder.children("pin"):
            for name in pin.args:
                if holder is not cell and "[" not in name:
                    name = f"{holder.args[0]}[{name}]"
                figures = {"direction": pin.attributes.get("direction", holder.attributes.get("direction"))}
                for attribute in ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance"):
                    if attribute in pin.attributes:
                        figures[attribute] = float(pin.attributes[attribute]) * load_scale
                if "max_transition" in pin.attributes:
                    figures["max_transition"] = float(pin.attributes["max_transition"]) * time_scale
                pins[name] = figures

                seen = defaultdict(int)
                for timing in pin.children("timing"):
                    label = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                             timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""),
                             timing.attributes.get("when", ""))
                    seen[label] += 1
                    for table in timing.groups:
                        if table.kind in TIMING_TABLES and "values" in table.complex:
                            key = (name,) + label + (seen[label], table.kind)
                            loaded = table_of(table, templates)
                            loaded["values"] = [[value * time_scale for value in row] for row in loaded["values"]]
                            loaded["indexes"] = [[value * (load_scale if "capacitance" in variable else time_scale) for value in index]
                                                 for variable, index in zip(loaded["variables"], loaded["indexes"])]
                            arcs[key] = loaded
    area = float(cell.attributes["area"]) if "area" in cell.attributes else None
    leakage = None
    if "cell_leakage_power" in cell.attributes:
        power_scale = unit_scale(library.attributes.get("leakage_power_unit", "1nW"),
                                 {"pw": 1e-3, "nw": 1.0, "uw": 1e3, "mw": 1e6, "w": 1e9})
        leakage = float(cell.attributes["cell_leakage_power"]) * power_scale
    elif cell.children("leakage_power"):
        power_scale = unit_scale(library.attributes.get("leakage_power_unit", "1nW"),
                                 {"pw": 1e-3, "nw": 1.0, "uw": 1e3, "mw": 1e6, "w": 1e9})
        leakage = max(float(group.attributes.get("value", 0)) for group in cell.children("leakage_power")) * power_scale
    return {"pins": pins, "arcs": arcs, "area": area, "leakage": leakage}


# formatting

def table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def literal(name):
    return f"``{name}``"


def number(value, digits):
    return "none" if value is None else f"{value:,.{digits}f}"


def span(values, digits):
    present = [value for value in values if value is not None]
    if not present:
        return "none"
    low, high = min(present), max(present)
    text = number(low, digits) if f"{low:.{digits}f}" == f"{high:.{digits}f}" else f"{number(low, digits)}-{number(high, digits)}"
    return ("none or " if len(present) < len(values) else "") + text


def change(old_values, new_values, digits):
    old_text = span(old_values, digits)
    new_text = span(new_values, digits)
    same = all(rounded(old, digits) == rounded(new, digits) for old, new in zip(old_values, new_values))
    return f"{old_text}, same" if same else f"{old_text} -> {new_text}"


def rounded(value, digits):
    return None if value is None else round(value, digits)


def bit_ranges(bits):
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        runs.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return ",".join(reversed(runs))


def port_groups(names):
    """Ports in abstract order, with the bits of a bus joined at the place of its first bit."""
    groups = {}
    for name in names:
        found = BUS_BIT.match(name)
        key = found.group(1) if found else name
        groups.setdefault(key, []).append(name)
    rows = []
    for key, members in groups.items():
        if len(members) == 1 and not BUS_BIT.match(members[0]):
            rows.append((literal(key), members))
        else:
            bits = [int(BUS_BIT.match(member).group(2)) for member in members]
            rows.append((literal(f"{key}[{bit_ranges(bits)}]"), members))
    return rows


# report

def gate_area(pin):
    values = [value for (keyword, _, _), value in pin["antenna"].items() if keyword == "ANTENNAGATEAREA"]
    return sum(values) if values else None


def diff_area(pin):
    values = [value for (keyword, _, _), value in pin["antenna"].items() if keyword == "ANTENNADIFFAREA"]
    return sum(values) if values else None


def metal_area(pin):
    values = [value for (keyword, _, _), value in pin["antenna"].items() if keyword == "ANTENNAPARTIALMETALAREA"]
    return sum(values) if values else None


def lef_section(args, old_path, new_path, old, new):
    lines = [".. rubric:: Abstract", ""]
    if old_path.read_bytes() == new_path.read_bytes():
        lines += [f"The abstract ``{new_path.name}`` of {args.new_name} equals that of {args.old_name} byte for byte.", ""]
        return lines

    facts = []
    if old["size"] == new["size"] and old["class"] == new["class"] and old["name"] == new["name"]:
        facts.append(f"Both abstracts describe ``{new['name']}`` as CLASS {new['class']} with an outline of "
                     f"{new['size'][0]:.2f} x {new['size'][1]:.2f} um, which is unchanged.")
    else:
        facts.append(f"The macro changes from ``{old['name']}``, CLASS {old['class']}, {old['size'][0]:.2f} x {old['size'][1]:.2f} um, "
                     f"to ``{new['name']}``, CLASS {new['class']}, {new['size'][0]:.2f} x {new['size'][1]:.2f} um.")
    if (old["origin"], old["foreign"]) != (new["origin"], new["foreign"]):
        facts.append(f"The origin or foreign statement changes ({old['origin']}, {old['foreign']} to {new['origin']}, {new['foreign']}).")

    supply = sum(1 for pin in new["pins"].values() if pin["use"] in SUPPLY_USES)
    only_old = [name for name in old["order"] if name not in new["pins"]]
    only_new = [name for name in new["order"] if name not in old["pins"]]
    common = [name for name in new["order"] if name in old["pins"]]
    if not only_old and not only_new and old["order"] == new["order"]:
        facts.append(f"Both have the same {len(common)} pins ({len(common) - supply} signal, {supply} supply) in the same order.")
    else:
        facts.append(f"Pins only in {args.old_name}: {', '.join(only_old) or 'none'}. Pins only in {args.new_name}: "
                     f"{', '.join(only_new) or 'none'}. The order of the common pins is "
                     f"{'the same' if [n for n in old['order'] if n in new['pins']] == common else 'changed'}.")
    kinds = [name for name in common if [old["pins"][name][field] for field in ("direction", "use", "shape")] !=
             [new["pins"][name][field] for field in ("direction", "use", "shape")]]
    shapes = [name for name in common if old["pins"][name]["ports"] != new["pins"][name]["ports"]]
    facts.append("Directions and uses are the same at every pin." if not kinds else
                 f"Direction, use or shape class differs at {len(kinds)} pins: {', '.join(literal(name) for name in kinds[:LARGEST])}.")
    facts.append("Pin shapes (layer and rectangle of every port) are the same at every pin." if not shapes else
                 f"Pin shapes differ at {len(shapes)} pins: {', '.join(literal(name) for name in shapes[:LARGEST])}.")
    obstruction_layers = sorted({shape[0] for shape in old["obs"] + new["obs"]})
    same_obs = sorted(old["obs"]) == sorted(new["obs"])
    facts.append("The obstructions are the same shapes on every layer." if same_obs else
                 "The obstructions differ, as given per layer below.")
    lines += [" ".join(facts), ""]

    counts = line_changes(old_path, new_path)
    rows = [[kind, f"{count[0]:,}", f"{count[1]:,}", f"{count[2]:,}", f"{count[3]:,}"]
            for kind, count in sorted(counts.items(), key=lambda item: -(item[1][2] + item[1][3])) if count[2] or count[3]]
    same = [count for count in counts.values() if not count[2] and not count[3]]
    if same:
        rows.append(["all other lines", f"{sum(count[0] for count in same):,}", f"{sum(count[1] for count in same):,}", "0", "0"])
    removed = sum(count[2] for count in counts.values())
    added = sum(count[3] for count in counts.values())
    differing = [kind for kind, count in counts.items() if count[2] or count[3]]
    sentence = (f"The abstract has {sum(count[0] for count in counts.values()):,} lines in {args.old_name} and "
                f"{sum(count[1] for count in counts.values()):,} in {args.new_name}. Compared pin by pin, {removed:,} lines are "
                f"removed and {added:,} added")
    if all(kind.startswith("ANTENNA") for kind in differing):
        sentence += ", all of them antenna attributes"
    lines += [sentence + ".", ""]
    lines += table(f"Differing lines of the abstract, {args.old_name} against {args.new_name}",
                   ["lines", args.old_name, args.new_name, "removed", "added"], rows, [40, 15, 15, 15, 15])

    lines += antenna_tables(args, old, new, common)

    rows = []
    for layer in obstruction_layers:
        old_rects = [shape[2] for shape in old["obs"] if shape[0] == layer and shape[1] == "RECT"]
        new_rects = [shape[2] for shape in new["obs"] if shape[0] == layer and shape[1] == "RECT"]
        old_area = covered_area(old_rects) / 1e6
        new_area = covered_area(new_rects) / 1e6
        same = sorted(old_rects) == sorted(new_rects)
        rows.append([layer, f"{len(old_rects):,}", f"{len(new_rects):,}", number(old_area, 1), number(new_area, 1),
                     "same" if same else "changed"])
    if rows:
        lines += table(f"Obstructions of ``{new['name']}``", ["layer", f"rectangles, {args.old_name}", f"rectangles, {args.new_name}",
                       f"area covered (um2), {args.old_name}", f"area covered (um2), {args.new_name}", "shapes"], rows,
                       [16, 14, 14, 20, 20, 16])
    if any(shape[1] != "RECT" for shape in old["obs"] + new["obs"]):
        lines += ["Obstruction polygons and vias are compared as shapes but left out of the counts and areas.", ""]
    return lines


def antenna_figure(values, keyword):
    """One figure per pin and attribute: the largest ratio, or the area summed over layers."""
    if not values:
        return None
    return max(values.values()) if keyword.startswith("ANTENNAMAX") else sum(values.values())


def antenna_tables(args, old, new, common):
    lines = []
    keys = sorted({key[0] for name in common for key in list(old["pins"][name]["antenna"]) + list(new["pins"][name]["antenna"])})
    rows = []
    details = []
    changed_pins = set()
    for keyword in keys:
        having_old = having_new = 0
        changed = []
        for name in common:
            old_values = {key: value for key, value in old["pins"][name]["antenna"].items() if key[0] == keyword}
            new_values = {key: value for key, value in new["pins"][name]["antenna"].items() if key[0] == keyword}
            having_old += bool(old_values)
            having_new += bool(new_values)
            if old_values == new_values:
                continue
            old_figure = antenna_figure(old_values, keyword)
            new_figure = antenna_figure(new_values, keyword)
            changed.append(((new_figure or 0.0) - (old_figure or 0.0), name, old_figure, new_figure))
            changed_pins.add(name)
            for key in sorted(set(old_values) | set(new_values)):
                if old_values.get(key) != new_values.get(key):
                    layer = key[1] + (f" ({key[2]})" if key[2] not in ("", "OXIDE1") else "")
                    details.append([literal(name), keyword, layer or "none", number(old_values.get(key), 4),
                                    number(new_values.get(key), 4)])
        if not changed and having_old == having_new:
            continue
        falls = [item for item in changed if item[0] < 0]
        rises = [item for item in changed if item[0] > 0]
        row = [keyword, f"{having_old}", f"{having_new}", f"{len(changed)}" + ("" if falls or rises else ", layer only")]
        for moves, pick in ((falls, min), (rises, max)):
            if moves:
                _, name, before, after = pick(moves)
                digits = 1 if keyword.startswith(("ANTENNAMAXAREA", "ANTENNAMAXSIDE", "ANTENNAPARTIALMETAL")) else 4
                row.append(f"{literal(name)}, {number(before, digits)} -> {number(after, digits)}")
            else:
                row.append("none")
        rows.append(row)
    if not rows:
        return ["The antenna attributes are the same at every pin.", ""]
    lines += [f"Antenna attributes differ at {len(changed_pins)} of {len(common)} pins. A pin is counted for an attribute "
              "when a value or layer of it changed. The largest fall and rise compare the sum over layers, or for "
              "the ANTENNAMAX ratios the largest layer.", ""]
    lines += table("Antenna attributes", ["attribute", f"pins with it, {args.old_name}", f"pins with it, {args.new_name}",
                                          "pins changed", "largest fall", "largest rise"], rows, [24, 11, 11, 10, 22, 22])
    if len(details) <= 60:
        lines += table("Antenna attributes that changed, per pin (um2, or a ratio for ANTENNAMAX)",
                       ["pin", "attribute", "layer", args.old_name, args.new_name], details, [28, 30, 18, 12, 12])
    else:
        lines += [f"The {len(details):,} changed values are not listed one by one. The gate and diffusion areas are given "
                  "per port below, and the partial metal area per port group in the table that follows them.", ""]
    return lines


def port_section(args, old_lef, new_lef, old_models, new_models):
    names = [name for name in new_lef["order"] if name in old_lef["pins"] and new_lef["pins"][name]["use"] not in SUPPLY_USES]
    liberty_names = set(new_models["slow"]["pins"]) if "slow" in new_models else set()
    missing = [name for name in names if any(name not in model["pins"] for model in list(old_models.values()) + list(new_models.values()))]
    corners = [corner for corner in CORNERS if corner in old_models and corner in new_models]

    def capacitance(models, corner, name):
        return models[corner]["pins"].get(name, {}).get("capacitance")

    figures = {}
    for name in names:
        entry = {}
        for corner in corners:
            entry[corner] = (capacitance(old_models, corner, name), capacitance(new_models, corner, name))
        entry["gate"] = (gate_area(old_lef["pins"][name]), gate_area(new_lef["pins"][name]))
        entry["diff"] = (diff_area(old_lef["pins"][name]), diff_area(new_lef["pins"][name]))
        entry["metal"] = (metal_area(old_lef["pins"][name]), metal_area(new_lef["pins"][name]))
        figures[name] = entry

    def moved(name, field, digits):
        old, new = figures[name][field]
        return rounded(old, digits) != rounded(new, digits)

    lines = [".. rubric:: Ports", ""]
    text = [f"The table gives the {len(names)} signal ports in the order of the abstract, with the bits of a bus on one row. "
            "Pin capacitance is the Liberty ``capacitance`` of each corner model in fF. The gate and diffusion areas "
            "are the abstract's ANTENNAGATEAREA and ANTENNADIFFAREA in um2, summed over their layers. "
            "A range gives the smallest and largest bit, and a figure followed by \"same\" is the same at every bit."]
    if missing:
        text.append(f"{len(missing)} ports are missing from at least one timing model: "
                    f"{', '.join(literal(name) for name in missing[:LARGEST])}.")
    extra = sorted(liberty_names - set(new_lef["pins"]))
    if extra:
        text.append(f"The timing models also have {len(extra)} pins that the abstract lacks: "
                    f"{', '.join(literal(name) for name in extra[:LARGEST])}.")
    lines += [" ".join(text), ""]

    summary = []
    quiet = []
    for corner in corners:
        changes = [(figures[name][corner][1] - figures[name][corner][0], name) for name in names
                   if None not in figures[name][corner] and moved(name, corner, 1)]
        if not changes:
            quiet.append(corner)
            continue
        down = sorted(change for change in changes if change[0] < 0)
        up = sorted((change for change in changes if change[0] > 0), reverse=True)
        sentence = f"At the {corner} corner the capacitance changes at {len(changes)} ports, falling at {len(down)} and rising at {len(up)}."
        for moves, word in ((down, "fall"), (up, "rise")):
            if moves:
                amount, name = moves[0]
                before, after = figures[name][corner]
                sentence += f" The largest {word} is {abs(amount):.1f} fF ({literal(name)}, {before:.1f} to {after:.1f} fF)."
        summary.append(sentence)
    if quiet:
        where = "any corner" if len(quiet) == len(corners) else f"the {' and '.join(quiet)} corner" + ("s" if len(quiet) > 1 else "")
        summary.append(f"No pin capacitance changes at {where}.")
    for field, label in (("gate", "antenna gate area"), ("diff", "antenna diffusion area")):
        changed = [name for name in names if moved(name, field, 4)]
        summary.append(f"The {label} changes at {len(changed)} ports." if changed else f"The {label} is the same at every port.")
    lines += [" ".join(summary), ""]

    header = ["ports", "bits", "changed"] + [f"C {corner} (fF)" for corner in corners] + ["gate area (um2)", "diffusion area (um2)"]
    rows = []
    for label, members in port_groups(names):
        changed = sum(1 for name in members if any(moved(name, corner, 1) for corner in corners)
                      or moved(name, "gate", 4) or moved(name, "diff", 4))
        row = [label, f"{len(members)}", f"{changed}"]
        for corner in corners:
            row.append(change([figures[name][corner][0] for name in members], [figures[name][corner][1] for name in members], 1))
        row.append(change([figures[name]["gate"][0] for name in members], [figures[name]["gate"][1] for name in members], 4))
        row.append(change([figures[name]["diff"][0] for name in members], [figures[name]["diff"][1] for name in members], 4))
        rows.append(row)
    lines += table(f"Pin capacitance and antenna areas per port, {args.old_name} -> {args.new_name}", header, rows,
                   [20, 6, 8] + [12] * len(corners) + [14, 14])

    key_corner = corners[0] if corners else None
    if key_corner:
        ranked = sorted((name for name in names if None not in figures[name][key_corner] and moved(name, key_corner, 1)),
                        key=lambda name: -abs(figures[name][key_corner][1] - figures[name][key_corner][0]))[:LARGEST]
        if ranked:
            rows = []
            for name in ranked:
                row = [literal(name)]
                for corner in corners:
                    old, new = figures[name][corner]
                    row.append(f"{number(old, 1)} -> {number(new, 1)}")
                row.append(change([figures[name]["gate"][0]], [figures[name]["gate"][1]], 4))
                rows.append(row)
            lines += table(f"Largest capacitance changes at the {key_corner} corner",
                           ["port"] + [f"C {corner} (fF)" for corner in corners] + ["gate area (um2)"], rows,
                           [28] + [18] * len(corners) + [18])

    metal_changed = [name for name in names if moved(name, "metal", 3)]
    if len(metal_changed) > LARGEST:
        rows = []
        for label, members in port_groups(metal_changed):
            rows.append([label, f"{len(members)}",
                         change([figures[name]["metal"][0] for name in members], [figures[name]["metal"][1] for name in members], 1),
                         change([largest_ratio(old_lef["pins"][name]) for name in members],
                                [largest_ratio(new_lef["pins"][name]) for name in members], 1)])
        lines += ["The partial metal area below is the abstract's ANTENNAPARTIALMETALAREA summed over its layers, "
                  "which the chip adds to the wire that it connects to the pin. The ratio is the largest ANTENNAMAXAREACAR "
                  "of the pin on any layer.", ""]
        lines += table("Partial metal area and area ratio of the ports whose metal area changed",
                       ["ports", "bits", "partial metal area (um2)", "largest area ratio"], rows, [28, 8, 32, 32])
    return lines


def largest_ratio(pin):
    values = [value for (keyword, _, _), value in pin["antenna"].items() if keyword == "ANTENNAMAXAREACAR"]
    return max(values) if values else None


def liberty_section(args, old_models, new_models):
    corners = [corner for corner in CORNERS if corner in old_models and corner in new_models]
    lines = [".. rubric:: Timing models", ""]
    if not corners:
        return lines + ["No corner has a timing model in both releases, so the models are not compared.", ""]

    text = []
    equal = [corner for corner in corners
             if (args.old / f"{args.level}_{corner}.lib").read_bytes() == (args.new / f"{args.level}_{corner}.lib").read_bytes()]
    if equal:
        text.append(f"The {', '.join(equal)} models of both releases are equal byte for byte.")
    areas = {(model["area"], new_models[corner]["area"]) for corner, model in old_models.items() if corner in corners}
    if len(areas) == 1:
        old_area, new_area = areas.pop()
        if old_area is not None and new_area is not None and round(old_area, 1) == round(new_area, 1):
            text.append(f"The cell area of the models is {new_area:,.1f} um2 in both releases.")
        elif old_area is not None and new_area is not None:
            text.append(f"The cell area of the models changes from {old_area:,.1f} to {new_area:,.1f} um2 "
                        f"({new_area - old_area:+,.1f} um2) and is the same in every corner.")
    else:
        text.append("The cell area differs between corners: " + ", ".join(
            f"{corner} {number(old_models[corner]['area'], 1)} to {number(new_models[corner]['area'], 1)} um2" for corner in corners) + ".")
    leakages = [(old_models[corner]["leakage"], new_models[corner]["leakage"]) for corner in corners]
    if all(old is None and new is None for old, new in leakages):
        text.append("Neither release's models give a leakage power, so leakage is not compared.")
    else:
        text.append("Leakage power (nW): " + ", ".join(
            f"{corner} {number(old, 1)} to {number(new, 1)}" for corner, (old, new) in zip(corners, leakages)) + ".")
    lines += [" ".join(text), ""]

    results = {}
    unmatched = {}
    incomparable = defaultdict(int)
    index_moves = defaultdict(int)
    clipped = defaultdict(int)
    for corner in corners:
        old_arcs = old_models[corner]["arcs"]
        new_arcs = new_models[corner]["arcs"]
        unmatched[corner] = (len(set(old_arcs) - set(new_arcs)), len(set(new_arcs) - set(old_arcs)))
        for key in sorted(set(old_arcs) & set(new_arcs)):
            pin, related, timing_type, _, condition, _, _, table_name = key
            kind = arc_kind(timing_type, table_name, bool(condition))
            old_table, new_table = old_arcs[key], new_arcs[key]
            if old_table["indexes"] != new_table["indexes"]:
                index_moves[corner] += 1
            old_table = outside_load(old_table, old_models[corner]["pins"].get(pin, {}))
            new_table = outside_load(new_table, new_models[corner]["pins"].get(pin, {}))
            entry = results.setdefault(kind, {}).setdefault(corner, {"tables": 0, "changes": [], "worst": None})
            entry["tables"] += 1
            compared = table_change(old_table, new_table)
            if compared is None:
                incomparable[corner] += 1
                continue
            moved, partial = compared
            clipped[corner] += partial
            entry["changes"].append(moved)
            if entry["worst"] is None or abs(moved) > abs(entry["worst"][0]):
                entry["worst"] = (moved, pin, related)

    text = ["The tables of each arc are compared at the index points of both releases, interpolating linearly where an "
            "index moved, and the change of the arc is its largest change over those points. The median in the table below "
            "is that of these changes over the arcs of a kind. The load index of an output is taken as the load outside "
            "the pin, because it includes the pin's own capacitance. Points beyond the range of the other release's index "
            "are left out."]
    if any(clipped.values()):
        text.append("Such points occur in " + ", ".join(f"{clipped[corner]:,} tables at {corner}" for corner in corners) + ".")
    moves = ", ".join(f"{index_moves[corner]:,} at {corner}" for corner in corners if index_moves[corner])
    if moves:
        text.append(f"The index moved in {moves}.")
    lost = ", ".join(f"{unmatched[corner][0]} only in {args.old_name} and {unmatched[corner][1]} only in {args.new_name} at {corner}"
                     for corner in corners if any(unmatched[corner]))
    text.append(f"Tables without a partner: {lost}." if lost else "Every table has a partner in the other release.")
    if any(incomparable.values()):
        text.append("Tables on different variables or without overlap, not compared: " +
                    ", ".join(f"{incomparable[corner]} at {corner}" for corner in corners if incomparable[corner]) + ".")
    text.append("Arcs whose group has an ``sdf_cond`` hold the early times and are counted apart.")
    lines += [" ".join(text), ""]

    if all(abs(value) < 1.0 for kind in results.values() for entry in kind.values() for value in entry["changes"]):
        lines += ["No timing table moved by 1 ps or more at any corner.", ""]
        results = {}
    rows = []
    first = corners[0]
    for kind in sorted(results, key=lambda kind: -max(abs(entry["worst"][0]) if entry["worst"] else 0
                                                      for entry in results[kind].values())):
        changes = sorted(results[kind][first]["changes"])
        row = [kind, f"{results[kind][first]['tables']:,}",
               ", ".join(f"{sum(1 for value in results[kind].get(corner, {}).get('changes', []) if abs(value) >= 1.0):,}"
                         for corner in corners),
               f"{changes[len(changes) // 2]:+.0f}" if changes else "none"]
        for corner in corners:
            worst = results[kind].get(corner, {}).get("worst")
            if worst is None or round(worst[0]) == 0:
                row.append("below 1")
            else:
                where = literal(worst[1]) + (f" from ``{worst[2]}``" if worst[2] and worst[2] != worst[1] else "")
                row.append(f"{worst[0]:+.0f} ({where})")
        rows.append(row)
    if rows:
        lines += table("Change of the timing arcs by kind (ps)",
                       ["arc kind", "arcs", f"moved 1 ps or more ({', '.join(corners)})", f"median, {first}"] +
                       [f"largest, {corner}" for corner in corners], rows, [20, 7, 12, 9] + [17] * len(corners))

    lines += clock_table(args, corners, old_models, new_models)

    rows = []
    for attribute, label, digits, unit in (("max_transition", "maximum transition", 0, "ps"),
                                           ("max_capacitance", "maximum capacitance", 1, "fF")):
        row = [f"{label} ({unit})"]
        counts = []
        for corner in corners:
            old_pins = old_models[corner]["pins"]
            new_pins = new_models[corner]["pins"]
            changes = [(new_pins[name][attribute] - old_pins[name][attribute], name) for name in old_pins
                       if name in new_pins and attribute in old_pins[name] and attribute in new_pins[name]
                       and round(old_pins[name][attribute], digits) != round(new_pins[name][attribute], digits)]
            counts.append(f"{len(changes)}")
            if changes:
                _, name = max(changes, key=lambda item: abs(item[0]))
                row.append(f"{literal(name)}, {number(old_pins[name][attribute], digits)} -> {number(new_pins[name][attribute], digits)}")
            else:
                row.append("same")
        rows.append([row[0], ", ".join(counts)] + row[1:])
    lines += table("Limits at the pins", ["limit", f"pins changed ({', '.join(corners)})"] +
                   [f"largest change, {corner}" for corner in corners], rows, [22, 16] + [20] * len(corners))
    return lines


CLOCK_FIGURES = (("minimum_period", "rise_constraint", "minimum period"),
                 ("min_pulse_width", "rise_constraint", "minimum pulse width, high"),
                 ("min_pulse_width", "fall_constraint", "minimum pulse width, low"),
                 ("min_clock_tree_path", "cell_rise", "insertion delay, minimum, rising"),
                 ("max_clock_tree_path", "cell_rise", "insertion delay, maximum, rising"))


def clock_table(args, corners, old_models, new_models):
    """Period, pulse width and insertion delay of every clock, at the smallest input slew of the older table."""
    clocks = sorted({key[0] for key in old_models[corners[0]]["arcs"] if key[2] in ("minimum_period", "min_clock_tree_path")})
    rows = []
    for clock in clocks:
        for timing_type, table_name, label in CLOCK_FIGURES:
            row = [literal(clock), label]
            for corner in corners:
                pair = []
                for models in (old_models, new_models):
                    found = [table for key, table in models[corner]["arcs"].items()
                             if key[0] == clock and key[2] == timing_type and key[-1] == table_name]
                    pair.append(found[0] if found else None)
                if None in pair:
                    row.append("none")
                    continue
                point = table_points(pair[0])[0]
                row.append(f"{sample(pair[0], point) / 1000:.3f} -> {sample(pair[1], point) / 1000:.3f}")
            if any(cell != "none" for cell in row[2:]):
                rows.append(row)
    if not rows:
        return []
    return table(f"Clock figures of the models (ns), {args.old_name} -> {args.new_name}",
                 ["clock", "figure"] + corners, rows, [16, 30] + [18] * len(corners))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the level's name, which its view files begin with (srx_top)")
    parser.add_argument("--old", required=True, type=Path, help="hand-off folder of the earlier release")
    parser.add_argument("--new", required=True, type=Path, help="hand-off folder of the later release")
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    old_lef_path = args.old / f"{args.level}.lef"
    new_lef_path = args.new / f"{args.level}.lef"
    for path in (old_lef_path, new_lef_path):
        if not path.is_file():
            sys.exit(f"view_changes: {path} is missing")
    try:
        old_lef = read_lef(old_lef_path)
        new_lef = read_lef(new_lef_path)
    except (ValueError, IndexError) as error:
        sys.exit(f"view_changes: cannot read the abstracts: {error}")

    old_models, new_models, absent = {}, {}, []
    for corner in CORNERS:
        for models, folder, name in ((old_models, args.old, args.old_name), (new_models, args.new, args.new_name)):
            path = folder / f"{args.level}_{corner}.lib"
            if not path.is_file():
                absent.append(f"the {corner} model of {name}")
                continue
            try:
                models[corner] = read_model(path)
            except (ValueError, KeyError, IndexError) as error:
                sys.exit(f"view_changes: cannot read {path}: {error}")

    views = f"{args.level}.lef and {args.level}_{{{','.join(CORNERS)}}}.lib"
    lines = [f".. generated by flow/view_changes.py from {views} of the hand-off of {args.old_name} and of {args.new_name}", ""]
    lines += [f"The abstract and the timing models of ``{args.level}`` in {args.new_name} are compared here with those of "
              f"{args.old_name}. Figures are those of the files, and the views are not compared with the layouts.", ""]
    if absent:
        lines += [f"Not compared, because the file is missing: {', '.join(absent)}.", ""]
    lines += lef_section(args, old_lef_path, new_lef_path, old_lef, new_lef)
    lines += port_section(args, old_lef, new_lef, old_models, new_models)
    lines += liberty_section(args, old_models, new_models)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
