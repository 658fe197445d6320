#!/usr/bin/env python3
"""Holds a level's LEF abstract to its final DEF and to the chip's reserved Metal5 tracks."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import check_result

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import rules as kit_rules  # noqa: E402

# positions agree within one database unit of the LEF
TOLERANCE = 0.0015


def plain(name):
    return name.replace("\\", "")


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_abstract(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S)
    if len(macros) != 1:
        raise check_result.CannotRun(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise check_result.CannotRun(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+\S+\s+(\S+)\s+(\S+)", body, re.M)
    abstract = {
        "name": name,
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "foreign": (float(foreign.group(1)), float(foreign.group(2))) if foreign else (0.0, 0.0),
        "pins": {},
        "obstructions": [],
    }

    # pins
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1[ \t]*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        abstract["pins"][plain(pin)] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes_of(pin_body, path, pin),
        }

    # obstructions
    for section in re.findall(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S):
        abstract["obstructions"] += shapes_of(section, path, "OBS")
    return abstract


def shapes_of(body, path, owner):
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] == "PORT":
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            numbers = [word for word in words[1:] if word != "MASK"]
            shapes.append((layer, box(*map(float, numbers[-4:]))))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise check_result.CannotRun(f"{path}: {owner} has a {words[0]} shape, which this check does not read")
    return shapes


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_layout(path):
    """Units, die area and pins of a DEF, read up to the end of its pin section."""
    units = None
    die = None
    pins = {}
    statement = []
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    if len(numbers) != 4:
                        raise check_result.CannotRun(f"{path}: DIEAREA is not a rectangle")
                    die = box(*numbers)
                elif words[0] == "PINS":
                    inside = True
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement[-1] == ";" or statement[-1].endswith(";"):
                name, pin = read_pin(statement, path)
                pins[name] = pin
                statement = []
    if units is None or die is None or not inside:
        raise check_result.CannotRun(f"{path}: no units, die area or pin section")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value * scale for value in rect)) for layer, rect in pin["shapes"]]
    return die, pins


def read_pin(words, path):
    if words[0] != "-":
        raise check_result.CannotRun(f"{path}: unread pin statement '{' '.join(words[:6])}'")
    name = plain(words[1])
    direction = ""
    use = "SIGNAL"
    ports = [[]]
    placed = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "USE":
            use = words[index + 1]
        elif word == "PORT":
            if ports[-1] or placed:
                ports.append([])
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = []
            index += 2
            while len(numbers) < 4:
                if re.fullmatch(r"-?\d+", words[index]):
                    numbers.append(int(words[index]))
                elif words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 1
                index += 1
            ports[-1].append((layer, numbers))
            continue
        elif word in ("POLYGON", "VIA"):
            raise check_result.CannotRun(f"{path}: pin {name} has a {word} shape, which this check does not read")
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            placed.append((len(ports) - 1, x, y, orient))
            index += 6
            continue
        index += 1
    shapes = []
    for port, x, y, orient in placed:
        for layer, (x1, y1, x2, y2) in ports[port]:
            ax, ay = ORIENT[orient](x1, y1)
            bx, by = ORIENT[orient](x2, y2)
            shapes.append((layer, box(ax + x, ay + y, bx + x, by + y)))
    if any(port for port in ports) and len(placed) != sum(1 for port in ports if port):
        raise check_result.CannotRun(f"{path}: pin {name} has a port without a placement")
    return name, {"direction": direction, "use": use, "shapes": shapes}


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def unmatched(expected, found):
    left = list(found)
    missing = []
    for layer, rect in expected:
        match = next((index for index, (other, shape) in enumerate(left) if other == layer and same(rect, shape)), None)
        if match is None:
            missing.append((layer, rect))
        else:
            left.pop(match)
    return missing, left


def describe(shape):
    layer, rect = shape
    return f"{layer} ({rect[0]:.3f}, {rect[1]:.3f}) to ({rect[2]:.3f}, {rect[3]:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the reserved layer's spacing table")
    parser.add_argument("--rules", required=True, help="rules.json of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    title = f"abstract {args.lef} against {args.def_file}"
    inputs = [args.lef, args.def_file, args.tech_lef, args.rules]
    try:
        for path in inputs:
            check_result.need(path)
        abstract = read_abstract(args.lef)
        die, pins = read_layout(args.def_file)
        reserved = json.loads(Path(args.rules).read_text())
        layers, _, _ = kit_rules.read_layers(args.tech_lef)
        _, layer = kit_rules.find(layers, reserved["reserved_layer"])
        if not pins:
            raise check_result.CannotRun(f"{args.def_file} has no pins")
    except (check_result.CannotRun, kit_rules.RuleError, OSError, ValueError, KeyError, IndexError) as error:
        return check_result.cannot_run(args.out, title, str(error), inputs)

    faults = []
    figures = []

    # outline and origin
    width, height = die[2] - die[0], die[3] - die[1]
    figures.append(f"outline {width:.3f} x {height:.3f} um in the DEF, {abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um in the LEF")
    if not same(abstract["size"], (width, height)):
        faults.append(f"size {abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um differs from the die {width:.3f} x {height:.3f} um")
    figures.append(f"origin ({abstract['origin'][0]:g}, {abstract['origin'][1]:g}) and foreign offset "
                   f"({abstract['foreign'][0]:g}, {abstract['foreign'][1]:g}) in the LEF, die lower left ({die[0]:g}, {die[1]:g})")
    if not same(abstract["origin"], (0.0, 0.0)) or not same(abstract["foreign"], (0.0, 0.0)):
        faults.append("the LEF's origin or foreign offset is not (0, 0)")

    # pins, in the LEF's frame
    shifted = {}
    for name, pin in pins.items():
        shifted[name] = [(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])) for layer, (x1, y1, x2, y2) in pin["shapes"]]
    compared = 0
    for name in sorted(set(pins) | set(abstract["pins"])):
        if name not in abstract["pins"]:
            faults.append(f"pin {name} is in the DEF but not in the LEF")
            continue
        if name not in pins:
            faults.append(f"pin {name} is in the LEF but not in the DEF")
            continue
        compared += 1
        view = abstract["pins"][name]
        if pins[name]["direction"] and view["direction"] != pins[name]["direction"]:
            faults.append(f"pin {name} is {view['direction']} in the LEF and {pins[name]['direction']} in the DEF")
        if view["use"] != pins[name]["use"]:
            faults.append(f"pin {name} is used as {view['use']} in the LEF and {pins[name]['use']} in the DEF")
        missing, extra = unmatched(shifted[name], view["shapes"])
        for shape in missing:
            faults.append(f"pin {name}: DEF shape {describe(shape)} has no equal in the LEF")
        for shape in extra:
            faults.append(f"pin {name}: LEF shape {describe(shape)} is not in the DEF")
    supplies = sum(1 for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    figures.append(f"pins: {compared} compared ({supplies} supply), {shapes} DEF shapes, layers "
                   f"{', '.join(sorted({layer for pin in pins.values() for layer, _ in pin['shapes']}))}")

    # Reserved tracks. A shape keeps the spacing that its own width needs from a wire of the
    # reserved width on the track, over the length that it runs beside it.
    period = reserved["reserved_period"]
    tracks = [reserved["reserved_offset"] + index * period
              for index in range(int(math.floor((height - reserved["reserved_offset"]) / period + 1e-9)) + 1)]
    metal5 = [("pin " + name, shape) for name, pin in abstract["pins"].items() for shape in pin["shapes"]
              if shape[0] == reserved["reserved_layer"]]
    metal5 += [("obstruction", shape) for shape in abstract["obstructions"] if shape[0] == reserved["reserved_layer"]]
    covered = set()
    for owner, (_, (x1, y1, x2, y2)) in metal5:
        shape_width = min(x2 - x1, y2 - y1)
        keepout = reserved["reserved_width"] / 2 + kit_rules.spacing(layer, shape_width, x2 - x1)
        first = max(0, int(math.floor((y1 - keepout) / period)))
        for index in range(first, len(tracks)):
            track = tracks[index]
            if track - keepout >= y2 - TOLERANCE:
                break
            if y1 < track + keepout - TOLERANCE and y2 > track - keepout + TOLERANCE:
                covered.add(index)
                faults.append(f"{owner}: {reserved['reserved_layer']} ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) "
                              f"lies within {keepout:.3f} um of the reserved track at y = {track:.3f}")
    figures.append(f"reserved {reserved['reserved_layer']} tracks: {len(tracks)} every {period:.2f} um, "
                   f"{len(metal5)} LEF shapes on the layer, {len(covered)} tracks covered")
    if not metal5:
        faults.append(f"the LEF has no {reserved['reserved_layer']} shape, so the reserved tracks were not tried")

    limit = ("LEF size, origin and every pin (name, direction, use, layer and shape) equal to the DEF; "
             "no LEF pin or obstruction on or within spacing of a reserved track")
    figures += [f"fault {fault}" for fault in faults[:40]]
    if len(faults) > 40:
        figures.append(f"fault and {len(faults) - 40} more")
    figures.append(f"{len(faults)} faults")
    return check_result.write(args.out, title, figures, limit, not faults, inputs)


if __name__ == "__main__":
    sys.exit(main())
