#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
import tomllib
import json
from fnmatch import fnmatchcase
from pathlib import Path

from check_result import CannotRun
from gate_netlist import read_liberty
from netlist_trees import signal_classifier

PLANTS = ("reserved_strap", "macro_orientation", "pin_side", "pin_order", "long_chain", "scan_gate_fanout")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    layers = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if kind and kind.group(1) == "ROUTING":
                layers[name] = {"index": len(layers), "width": float(width.group(1))}
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1[ \t]*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = {"direction": direction.group(1) if direction else "INPUT",
                             "use": use.group(1) if use else "SIGNAL"}
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "", "pins": pins}
    return masters, layers


def statements(section):
    return [item.strip() for item in re.split(r";\s*\n", section) if item.strip().startswith("-")]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\s*\n(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, layers):
    text = Path(path).read_text()
    design = {}
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    scale = 1.0 / units
    die = [float(value) * scale for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        design["rows"].append((float(x) * scale, float(y) * scale, float(x) * scale + int(count) * int(step) * scale))

    vias = {}
    for item in statements(section(text, "VIAS")):
        name = item.split()[1]
        rule = {key: [int(value) for value in values.split()] for key, values in
                re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL)\s+([\d\s]+?)(?=\s*\+|\s*$)", item)}
        via_layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        shapes = []
        if via_layers and "CUTSIZE" in rule:
            rows, columns = rule.get("ROWCOL", [1, 1])
            width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
            height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
            bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
            shapes.append((via_layers.group(1), width / 2 + bottom_x, height / 2 + bottom_y))
            shapes.append((via_layers.group(3), width / 2 + top_x, height / 2 + top_y))
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            shapes.append((layer, max(abs(int(x1)), abs(int(x2))), max(abs(int(y1)), abs(int(y2)))))
        vias[name] = [(layer, half_x * scale, half_y * scale) for layer, half_x, half_y in shapes]

    design["components"] = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        design["components"][words[1].replace("\\", "")] = {
            "master": words[2], "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None, "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None}

    design["pins"] = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[1].replace("\\", "")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pin_layers = re.findall(r"\+\s*LAYER\s+(\S+)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        design["pins"][name] = {"x": int(place.group(2)) * scale if place else None,
                                "y": int(place.group(3)) * scale if place else None,
                                "layers": pin_layers, "use": use.group(1) if use else "SIGNAL",
                                "direction": direction.group(1) if direction else "INPUT"}

    design["blockages"] = []
    for layer, x1, y1, x2, y2 in re.findall(r"-\s*LAYER\s+(\S+)[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES")):
        design["blockages"].append((layer, int(x1) * scale, int(y1) * scale, int(x2) * scale, int(y2) * scale))

    design["shapes"] = []
    for kind in ("SPECIALNETS", "NETS"):
        for item in statements(section(text, kind)):
            net = item.split()[1].replace("\\", "")
            for part in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER", item)[1:]:
                shape_layer = re.match(r"\s*(\S+)\s+(\d+)?", part)
                if not shape_layer:
                    continue
                layer = shape_layer.group(1)
                signal = kind == "NETS"
                if signal or not shape_layer.group(2):
                    width = layers.get(layer, {}).get("width", 0.0)
                else:
                    width = int(shape_layer.group(2)) * scale
                points = []
                last = [0, 0]
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
                    last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                    points.append((last[0] * scale, last[1] * scale))
                via = re.search(r"\)\s*(\w+)\s*$", part.strip())
                if via and via.group(1) in vias and points:
                    x, y = points[-1]
                    for via_layer, half_x, half_y in vias[via.group(1)]:
                        design["shapes"].append((net, via_layer, x - half_x, y - half_y, x + half_x, y + half_y, signal))
                    points = points[:-1]
                for start, end in zip(points, points[1:]):
                    half = width / 2
                    design["shapes"].append((net, layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                             max(start[0], end[0]) + half, max(start[1], end[1]) + half, signal))

    design["nets"] = {}
    for item in statements(section(text, "NETS")):
        net = item.split()[1].replace("\\", "")
        head = re.split(r"\+", item, maxsplit=1)[0]
        design["nets"][net] = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design


class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, ok, text):
        self.lines.append(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures.append(text)


def rotated(orient, width, height):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rules", required=True, help="rules.json of the flow")
    parser.add_argument("--settings", required=True, help="the level's settings (Tcl)")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros, to tell gates from registers")
    parser.add_argument("--plant", choices=PLANTS, help="plant one fault into what was read, to see the check fail")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    rules = json.loads(Path(args.rules).read_text())
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    masters, layers = read_lef(args.lef)
    cells = read_liberty(args.liberty)
    design = read_def(args.def_file, layers)
    result = Checker()

    if args.plant == "reserved_strap":
        # a 1.48 um strap that leaves 0.21 um to the reserved wire above it
        track = rules["reserved_offset"] + 10 * rules["reserved_period"]
        low = track + rules["reserved_width"] / 2 + 0.21
        design["shapes"].append(("VDD", rules["reserved_layer"], 100.0, low, 200.0, low + 1.48, False))
    elif args.plant == "macro_orientation":
        for comp in design["components"].values():
            if masters.get(comp["master"], {}).get("class") == "BLOCK":
                comp["orient"] = "E"
    elif args.plant == "pin_side":
        design["pins"]["pass_start"]["x"] = 0.0
    elif args.plant == "pin_order":
        design["pins"]["scan_en"]["y"] = design["die"][1] + 1.0
    elif args.plant == "long_chain":
        settings["scan_chain_limit"] = "10"
    elif args.plant == "scan_gate_fanout":
        # a gate on scan_en's pin net that drives nine buffers
        scan_net = next(net for net, pins in design["nets"].items() if ("PIN", "scan_en") in pins)
        planted = {"status": "PLACED", "x": 0.0, "y": 0.0, "orient": "N"}
        design["components"]["planted_gate"] = dict(planted, master="sg13g2_nand2_1")
        design["nets"][scan_net].append(("planted_gate", "A"))
        design["nets"]["planted_net"] = [("planted_gate", "Y")]
        for index in range(9):
            design["components"][f"planted_buffer_{index}"] = dict(planted, master="sg13g2_buf_1")
            design["nets"]["planted_net"].append((f"planted_buffer_{index}", "A"))

    # outline
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    result.check(abs(width - float(settings["die_width"])) < 1e-6 and abs(height - float(settings["die_height"])) < 1e-6,
                 f"outline {width:.2f} x {height:.2f} um as set")
    result.check(abs(width / 0.48 - round(width / 0.48)) < 1e-6 and abs(height / 18.9 - round(height / 18.9)) < 1e-6,
                 f"outline a multiple of 0.48 um wide and 18.9 um high")

    # utilization: standard cells and macros over the core, without fill and padding
    core = (float(settings["core_margin_x"]), float(settings["core_margin_y"]),
            width - float(settings["core_margin_x"]), height - float(settings["core_margin_y"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for comp in design["components"].values():
        master = masters.get(comp["master"])
        if master is None:
            missing.add(comp["master"])
            continue
        if re.search(r"_fill_\d+$", comp["master"]):
            continue
        used += master["width"] * master["height"]
    result.check(not missing, f"every placed master has a LEF view{': missing ' + ', '.join(sorted(missing)) if missing else ''}")
    utilization = 100 * used / core_area
    target = float(settings["utilization_target"])
    tolerance = float(settings.get("utilization_tolerance", 3))
    # The outline is sized for the routed partition, so a placement stands below the target by
    # what the clock tree, repair and diodes will add, and never above it.
    result.check(target - tolerance <= utilization <= target,
                 f"utilization {utilization:.1f}% within {tolerance:g} points of {target:g}%, at most {target:g}%")

    # macros: orientation, pin edge on a channel, rows kept clear around them
    halo = float(settings["macro_halo"])
    channel = float(settings.get("macro_channel", 40))
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if not master or master["class"] != "BLOCK":
            continue
        result.check(comp["orient"] in ("N", "FS"), f"macro {name} placed R0 or MX ({comp['orient']})")
        result.check(comp["status"] in ("FIXED", "FIRM", "COVER"), f"macro {name} fixed")
        size_x, size_y = rotated(comp["orient"], master["width"], master["height"])
        box = (comp["x"], comp["y"], comp["x"] + size_x, comp["y"] + size_y)
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        result.check(inside, f"macro {name} inside the core")
        space = box[1] - core[1] if comp["orient"] == "N" else core[3] - box[3]
        result.check(space >= channel, f"macro {name} faces {space:.0f} um of core with its pins (at least {channel:g})")
        intruders = [row for row in design["rows"] if row[1] < box[3] + halo and row[1] + 3.78 > box[1] - halo
                     and row[0] < box[2] + halo and row[2] > box[0] - halo]
        result.check(not intruders, f"no placement row within {halo:g} um of macro {name}")

    # Pins: all on the east edge. Signal pins within the band at the south-east corner, in their
    # groups' order from that corner, and core_clk in the middle on a clock trunk layer.
    top = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    band = float(settings["pin_share"]) * height
    groups = [group.split() for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", settings["pin_groups"])
              for group in [braced or bare]]
    misplaced = []
    spans = [[] for _ in groups]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            result.check(bool(pin["layers"]) and all(layer == supply_layer for layer in pin["layers"]),
                         f"supply pin {name} on {supply_layer}")
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        on_edge = abs(pin["x"] - die[2]) <= 1.0
        layer_ok = all(layers[layer]["index"] <= layers[top]["index"] for layer in pin["layers"])
        bare = re.sub(r"\[\d+\]$", "", name)
        if name == "core_clk":
            where = abs(pin["y"] - die[1] - height / 2) <= 0.42
            layer_ok = layer_ok and all(layer in rules["trunk_layers"] for layer in pin["layers"])
        else:
            where = pin["y"] - die[1] <= band
            member = [index for index, group in enumerate(groups) if any(fnmatchcase(bare, pattern) for pattern in group)]
            if member:
                spans[member[0]].append(pin["y"] - die[1])
            else:
                where = False
        if not (on_edge and where and layer_ok):
            misplaced.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) on {' '.join(pin['layers'])}")
    result.check(not misplaced, f"signal pins on the east edge up to {top} and within {band:.2f} um of the south-east corner, "
                 f"core_clk in the middle on {'/'.join(rules['trunk_layers'])}"
                 + (f": {len(misplaced)} not, first {misplaced[0]}" if misplaced else ""))
    ranges = [(min(span), max(span)) if span else None for span in spans]
    ordered = all(ranges) and all(lower[1] < upper[0] for lower, upper in zip(ranges, ranges[1:]))
    result.check(ordered, "pin groups from the corner in the order " + ", ".join("+".join(group) for group in groups)
                 + ": " + ", ".join("none" if span is None else f"{span[0]:.1f}-{span[1]:.1f}" for span in ranges))

    # reserved tracks: a blockage on each, and no shape within the spacing that its width needs
    reserved = rules["reserved_layer"]
    period = rules["reserved_period"]
    offset = rules["reserved_offset"]
    tracks = [offset + index * period for index in range(int((height - offset) / period + 1e-6) + 1)]
    blocked = {round(((low + high) / 2 - offset) / period) for layer, x1, low, x2, high in design["blockages"]
               if layer == reserved and abs(x1 - die[0]) < 1e-6 and abs(x2 - die[2]) < 1e-6}
    result.check(len(blocked) == len(tracks), f"{len(blocked)} of {len(tracks)} reserved {reserved} tracks blocked across the outline")
    bad = []
    for net, layer, x1, y1, x2, y2, signal in design["shapes"]:
        if layer != reserved:
            continue
        keepout = rules["keepout_wide"] if min(x2 - x1, y2 - y1) > 0.39 and not signal else rules["keepout_narrow"]
        first = math.floor((y1 - keepout - offset) / period)
        for index in range(first, first + int((y2 - y1 + 2 * keepout) / period) + 2):
            track = offset + index * period
            if y1 < track + keepout - 1e-6 and y2 > track - keepout + 1e-6:
                bad.append(f"{net} ({x1:.2f}, {y1:.2f}) - ({x2:.2f}, {y2:.2f})")
                break
    result.check(not bad, f"no {reserved} shape on or within spacing of a reserved track"
                 + (f": {len(bad)}, first {bad[0]}" if bad else ""))
    straps = [shape for shape in design["shapes"] if shape[1] == reserved and not shape[6]]
    widest = max((min(shape[4] - shape[2], shape[5] - shape[3]) for shape in straps), default=0.0)
    result.check(0 < widest <= rules["strap_max_width"] + 1e-6, f"{reserved} straps at most {rules['strap_max_width']} um wide ({widest:.2f})")

    # routing layers
    signal_layers = settings["signal_layers"].split("-")
    result.check(signal_layers[-1] == top, f"signal routing up to {top} ({settings['signal_layers']})")
    above = [shape for shape in design["shapes"] if shape[6] and shape[1] in layers
             and layers[shape[1]]["index"] > layers[top]["index"]]
    result.check(not above, f"no signal wire above {top}")

    # scan chains: one clock domain each, within the limit, never ending on a synchronizer's first stage
    connections = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            connections[(comp, pin)] = net

    def pin_direction(comp, pin):
        if comp == "PIN":
            return "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return masters[design["components"][comp]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def driver(net):
        drivers = [(comp, pin) for comp, pin in design["nets"].get(net, []) if pin_direction(comp, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def clock_of(comp):
        net = connections.get((comp, "CLK"))
        inverted = False
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            name, pin = source
            if name == "PIN":
                return f"{pin} {'fall' if inverted else 'rise'}"
            master = design["components"][name]["master"]
            if "GCLK" in masters[master]["pins"]:
                net = connections.get((name, "CLK"))
            elif re.search(r"_(buf|inv)_\d+$", master):
                inverted ^= "_inv_" in master
                net = connections.get((name, "A"))
            else:
                return None
        return None

    # A net and the nets that carry its value through buffers and inverter pairs, which repair
    # puts on ports and chains.
    def through_buffers(net):
        reached = [(net, False)]
        for current, inverted in reached:
            for comp, pin in design["nets"].get(current, []):
                kind = re.search(r"_(buf|inv)_\d+$", design["components"][comp]["master"]) if comp != "PIN" else None
                if not kind or pin != "A":
                    continue
                output = connections.get((comp, "X" if kind.group(1) == "buf" else "Y"))
                step = (output, inverted != (kind.group(1) == "inv"))
                if output and step not in reached:
                    reached.append(step)
        return [current for current, inverted in reached if not inverted]

    # Spare flip-flops stay out of the chains, with their clock on a tie cell.
    scan_flops = set()
    plain_flops = []
    spare_flops = []
    for name, comp in design["components"].items():
        pins = masters.get(comp["master"], {}).get("pins", {})
        if "SCD" in pins:
            scan_flops.add(name)
        elif "CLK" in pins and ("Q" in pins or "Q_N" in pins) and "GCLK" not in pins:
            (spare_flops if name.startswith("spare_") else plain_flops).append(name)
    result.check(not plain_flops, f"every register but the spares a scan flop" + (f": {len(plain_flops)} not, first {plain_flops[0]}" if plain_flops else ""))
    clock_drivers = {}
    for pins in design["nets"].values():
        for comp, pin in pins:
            if pin == "CLK" and comp in spare_flops:
                clock_drivers[comp] = [other for other, other_pin in pins if other != comp
                                       and design["components"].get(other, {}).get("master", "").startswith("sg13g2_tie")]
    untied = [name for name in spare_flops if not clock_drivers.get(name)]
    result.check(not untied, f"{len(spare_flops)} spare flops with their clock on a tie cell"
                 + (f": {len(untied)} not, first {untied[0]}" if untied else ""))
    first_stage = settings.get("sync_first_stage", "")
    stitched = set()
    limit = int(settings["scan_chain_limit"])
    inputs = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)), key=lambda n: int(re.search(r"\d+", n).group()))
    result.check(len(inputs) == int(settings["scan_chains"]), f"{len(inputs)} scan inputs for {settings['scan_chains']} chains")
    for port in inputs:
        index = re.search(r"\d+", port).group()
        net = connections.get(("PIN", port))
        chain = []
        end = None
        while net is not None and len(chain) <= len(scan_flops):
            loads = [(comp, pin) for reached in through_buffers(net) for comp, pin in design["nets"].get(reached, [])
                     if pin_direction(comp, pin) == "INPUT"]
            step = [comp for comp, pin in loads if pin == "SCD" and comp in scan_flops]
            if ("PIN", f"scan_out[{index}]") in loads:
                end = "port"
            if len(step) != 1 or step[0] in chain:
                break
            chain.append(step[0])
            net = connections.get((step[0], "Q"))
        domains = {clock_of(comp) for comp in chain}
        stitched.update(chain)
        ends_on_first = bool(chain) and bool(first_stage) and fnmatchcase(chain[-1], first_stage)
        ok = bool(chain) and end is not None and len(chain) <= limit and len(domains) == 1 and None not in domains and not ends_on_first
        result.check(ok, f"chain {index}: {len(chain)} flops from {port} to scan_out[{index}], clock {', '.join(sorted(str(d) for d in domains))}"
                     + (", ends on a synchronizer's first stage" if ends_on_first else ""))
    result.check(stitched == scan_flops, f"{len(stitched)} of {len(scan_flops)} scan flops on a chain")

    # scan enable tree, through every combinational cell that it reaches
    classify = signal_classifier(lambda master, cell, pin: None)
    widest = 0
    tree = {}
    crowded = []
    nets = [connections.get(("PIN", "scan_en"))]
    reached = set(nets)
    try:
        while nets:
            net = nets.pop()
            loads = [(comp, pin) for comp, pin in design["nets"].get(net, []) if pin_direction(comp, pin) == "INPUT"]
            widest = max(widest, len(loads))
            if len(loads) > 8:
                crowded.append(f"{net} ({len(loads)})")
            for comp, pin in loads:
                if comp == "PIN":
                    continue
                master = design["components"][comp]["master"]
                action, outputs = classify(master, cells.get(master), pin)
                if action != "through":
                    continue
                tree[comp] = master
                for output in outputs:
                    out_net = connections.get((comp, output))
                    if out_net and out_net not in reached:
                        reached.add(out_net)
                        nets.append(out_net)
        gates = sorted(f"{name} {master}" for name, master in tree.items() if not re.search(r"_(buf|inv)_\d+$", master))
        result.check(0 < widest <= 8, f"scan_en drives a tree of {len(tree)} cells ({len(tree) - len(gates)} buffers and inverters, "
                     f"{len(gates)} other gates{': ' + ', '.join(gates[:5]) if gates else ''}) with at most {widest} loads a net"
                     + (f": {len(crowded)} nets over 8, first {crowded[0]}" if crowded else ""))
    except CannotRun as reason:
        result.check(False, f"scan_en tree could not be walked: {reason}")

    print(f"{args.def_file}")
    print("\n".join(result.lines))
    if result.failures:
        print(f"{len(result.failures)} of {len(result.lines)} checks failed")
        sys.exit(1)
    print(f"all {len(result.lines)} checks passed")


if __name__ == "__main__":
    main()
