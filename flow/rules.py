#!/usr/bin/env python3
"""Derives the manufacturability rules from the installed kit and writes them for the flow."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


class RuleError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


def read_layers(tech_lef):
    text = strip_comments(Path(tech_lef).read_text())
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    grid = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
    if not units or not grid:
        raise RuleError(f"{tech_lef}: no database units or manufacturing grid")
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) != "ROUTING":
            continue
        layer = {"name": name}
        for key in ("PITCH", "OFFSET", "WIDTH"):
            value = re.search(rf"^\s*{key}\s+([\d.]+)", body, re.M)
            if not value:
                raise RuleError(f"{tech_lef}: routing layer {name} has no {key}")
            layer[key.lower()] = float(value.group(1))
        layer["direction"] = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M).group(1)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
        if table:
            lengths = [float(value) for value in table.group(1).split()]
            rows = []
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
                numbers = [float(value) for value in row.split()]
                if len(numbers) != len(lengths) + 1:
                    raise RuleError(f"{tech_lef}: {name} spacing table row '{row.strip()}' does not fit its lengths")
                rows.append({"width": numbers[0], "spacing": numbers[1:]})
            layer["spacing_table"] = {"lengths": lengths, "rows": rows}
        layers.append(layer)
    if not layers:
        raise RuleError(f"{tech_lef}: no routing layer")
    return layers, int(units.group(1)), float(grid.group(1))


def read_signal_pins(cell_lef):
    text = strip_comments(Path(cell_lef).read_text())
    masters = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        if not kind or kind.group(1) != "CORE":
            continue
        pins = 0
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
            if not use or use.group(1) in ("SIGNAL", "CLOCK"):
                pins += 1
        masters[name] = pins
    if not masters:
        raise RuleError(f"{cell_lef}: no core cell")
    return masters


def liberty_signal_pins(liberty):
    pins = {}
    name = None
    depth = 0
    for line in Path(liberty).read_text().splitlines():
        cell = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if cell and depth == 1:
            name = cell.group(1)
            pins[name] = 0
        elif name and depth == 2 and re.match(r"\s*pin\s*\(", line):
            pins[name] += 1
        depth += line.count("{") - line.count("}")
        if depth <= 1:
            name = None
    return pins


def find(layers, name):
    for index, layer in enumerate(layers):
        if layer["name"] == name:
            return index, layer
    raise RuleError(f"no routing layer named {name} in the technology LEF "
                    f"(it has {', '.join(layer['name'] for layer in layers)})")


def spacing(layer, width, length):
    """Spacing that a wire of this width needs over a parallel run of this length."""
    table = layer.get("spacing_table")
    if not table:
        raise RuleError(f"{layer['name']} has no width-dependent spacing table")
    row = [entry for entry in table["rows"] if width > entry["width"] or entry["width"] == 0][-1]
    column = [index for index, start in enumerate(table["lengths"]) if length >= start][-1]
    return row["spacing"][column]


def widest_strap(layer, period, reserved_width, length):
    """The widest strap that keeps its own width's spacing from the reserved wires on both sides."""
    best = 0.0
    for entry in layer["spacing_table"]["rows"]:
        gap = spacing(layer, max(entry["width"], layer["width"]) + 1e-6, length)
        width = period - reserved_width - 2 * gap
        if width > entry["width"] and spacing(layer, width, length) == gap:
            best = max(best, width)
    if best < layer["width"]:
        raise RuleError(f"no strap fits between reserved tracks of {layer['name']}")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, to cross-check the pin counts")
    parser.add_argument("--limits", required=True, help="the level's limits, whose routing table names its top layer")
    parser.add_argument("--trunk-from", default="Metal4")
    parser.add_argument("--leaf-layers", nargs="+", default=["Metal2", "Metal3"])
    parser.add_argument("--reserved-layer", default="Metal5")
    parser.add_argument("--reserved-every", type=int, default=5)
    parser.add_argument("--padded-pins", type=int, default=5)
    parser.add_argument("--out", required=True, help="folder for rules.tcl, reserved.tcl and rules.json")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as limits:
            top_layer = tomllib.load(limits).get("routing", {}).get("top_layer")
        if not top_layer:
            raise RuleError(f"{args.limits} names no routing top_layer")
        layers, units, grid = read_layers(args.tech_lef)
        masters = read_signal_pins(args.cell_lef)
        liberty = liberty_signal_pins(args.liberty)

        # padded cells
        padded = sorted(name for name, pins in masters.items() if pins >= args.padded_pins)
        for name in padded:
            if name in liberty and liberty[name] != masters[name]:
                raise RuleError(f"{name}: {masters[name]} signal pins in the LEF but {liberty[name]} in the Liberty")
        if not padded:
            raise RuleError(f"no cell has {args.padded_pins} or more signal pins")

        # clock layers
        top, _ = find(layers, top_layer)
        first_trunk, _ = find(layers, args.trunk_from)
        leaves = [find(layers, name)[0] for name in args.leaf_layers]
        if first_trunk > top:
            raise RuleError(f"the clock trunk layers start above the level's top layer {top_layer}")
        if max(leaves) >= first_trunk:
            raise RuleError("the leaf layers must lie below the trunk layers")
        trunk_layers = [layer["name"] for layer in layers[first_trunk:top + 1]]

        # reserved tracks
        _, reserved = find(layers, args.reserved_layer)
        if reserved["direction"] != "HORIZONTAL":
            raise RuleError(f"{reserved['name']} is not horizontal; the reserved tracks are counted in y")
        period = round(args.reserved_every * reserved["pitch"], 6)
        long_run = max(reserved["spacing_table"]["lengths"])
        narrow_gap = spacing(reserved, reserved["width"], long_run)
        strap = widest_strap(reserved, period, reserved["width"], long_run)
        strap = int(strap / grid + 1e-6) * grid
        wide_gap = spacing(reserved, strap, long_run)
    except (RuleError, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"rules: {error}")

    rules = {
        "padded_masters": padded,
        "padding_sites": 1,
        "top_layer": top_layer,
        "trunk_layers": trunk_layers,
        "leaf_layers": args.leaf_layers,
        "reserved_layer": reserved["name"],
        "reserved_pitch": reserved["pitch"],
        "reserved_offset": reserved["offset"],
        "reserved_period": period,
        "reserved_width": reserved["width"],
        "keepout_narrow": round(reserved["width"] / 2 + narrow_gap, 6),
        "keepout_wide": round(reserved["width"] / 2 + wide_gap, 6),
        "strap_spacing": wide_gap,
        "strap_max_width": round(strap, 6),
        "database_units": units,
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "rules.json").write_text(json.dumps(rules, indent=2) + "\n")

    tcl = [
        f"# written by flow/rules.py from {args.tech_lef} and {args.cell_lef}",
        f"set rules_padded_masters {{{' '.join(padded)}}}",
        f"set rules_top_layer {top_layer}",
        f"set rules_trunk_layers {{{' '.join(trunk_layers)}}}",
        f"set rules_leaf_layers {{{' '.join(args.leaf_layers)}}}",
        f"set rules_reserved_layer {reserved['name']}",
        f"set rules_reserved_offset {reserved['offset']}",
        f"set rules_reserved_period {period}",
        f"set rules_reserved_width {reserved['width']}",
        f"set rules_keepout_narrow {rules['keepout_narrow']}",
        f"set rules_keepout_wide {rules['keepout_wide']}",
        f"set rules_strap_max_width {rules['strap_max_width']}",
        "",
        "set_placement_padding -masters $rules_padded_masters -left 1 -right 1",
        "",
    ]
    (out / "rules.tcl").write_text("\n".join(tcl))

    reserved_tcl = [
        f"# written by flow/rules.py: a wire of minimum width on every reserved {reserved['name']} track",
        "set block [ord::get_db_block]",
        f"set layer [[ord::get_db_tech] findLayer {reserved['name']}]",
        "set die [$block getDieArea]",
        f"set half [expr {{round({reserved['width']} * {units} / 2)}}]",
        f"set step [expr {{round({period} * {units})}}]",
        f"for {{set y [expr {{[$die yMin] + round({reserved['offset']} * {units})}}]}} {{$y <= [$die yMax]}} {{incr y $step}} {{",
        "    set low [expr {max($y - $half, [$die yMin])}]",
        "    set high [expr {min($y + $half, [$die yMax])}]",
        "    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high",
        "}",
        "",
    ]
    (out / "reserved.tcl").write_text("\n".join(reserved_tcl))


if __name__ == "__main__":
    main()
