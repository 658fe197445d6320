#!/usr/bin/env python3
"""The three manufacturability rules on a level's merged GDS: clock trunk layers, reserved Metal5 tracks, padding."""

import argparse
import bisect
import re
import sys
from pathlib import Path

import klayout.db as db

from check_result import CannotRun, cannot_run, need, write
from layout_def import place_rect, read_def, read_lef, via_rects, wire_rects


def read_map(path):
    """GDS layer and datatypes of each layer name; text and obstruction datatypes apart."""
    layers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or not words[2].isdigit():
            continue
        name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME":
            name = purposes[0].split("/")[0]
            kind = "text"
        elif "LEFOBS" in purposes:
            kind = "obstruction"
        else:
            kind = "shape"
        entry = layers.setdefault(name, {"number": number, "shape": set(), "text": set(), "obstruction": set()})
        entry[kind].add(datatype)
    return layers


def read_spacing(path, layer):
    """Pitch, offset, width and the spacing table of a routing layer in the kit's technology LEF."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    body = re.search(rf"^LAYER\s+{layer}\s*\n(.*?)^END\s+{layer}\b", text, re.M | re.S).group(1)
    pitch = float(re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M).group(1))
    offset = re.search(r"^\s*OFFSET\s+([\d.]+)", body, re.M)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    runs = [float(value) for value in table.group(1).split()]
    rows = [[float(value) for value in row.split()] for row in table.group(2).split("WIDTH") if row.strip()]
    return pitch, float(offset.group(1)) if offset else 0.0, width, runs, rows


def spacing(width, run, runs, rows):
    row = [entry for entry in rows if entry[0] <= width + 1e-9][-1]
    column = max(index for index, length in enumerate(runs) if length <= run + 1e-9)
    return row[column + 1]


def flat_boxes(layout, cell, number, datatypes):
    boxes = []
    for datatype in sorted(datatypes):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box, datatype))
            shapes.next()
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's merged GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF, for its clock nets")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for pitch and spacing")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--block", default="", help="master of a hardened partition, whose clock pin ends a trunk")
    parser.add_argument("--lowest-trunk-layer", default="Metal4")
    parser.add_argument("--settings", required=True, help="the level's flow settings, which give pin_access_reach in um")
    parser.add_argument("--reserved-layer", default="Metal5")
    parser.add_argument("--reserved-every", type=int, default=5)
    parser.add_argument("--padding-pins", type=int, default=5)
    parser.add_argument("--padding-sites", type=int, default=1)
    parser.add_argument("--site", type=float, default=0.48)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    title = f"manufacturability rules on {args.gds}"
    inputs = [args.gds, args.def_file, args.tech_lef, args.map, args.settings] + args.lef

    try:
        layer_map = read_map(need(args.map))
        layers, vias, macros = read_lef([need(path) for path in args.lef])
        design = read_def(need(args.def_file), vias)
        layout = db.Layout()
        layout.read(need(args.gds))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{len(tops)} top cells in the GDS")
        top = tops[0]
        dbu = layout.dbu
        die = design["die"]
        pitch, offset, wire_width, runs, rows = read_spacing(need(args.tech_lef), args.reserved_layer)
    except (CannotRun, AttributeError) as reason:
        return cannot_run(args.out, title, reason, inputs)

    figures = []
    notes = []
    passed = True

    def direction(comp, pin):
        if comp == "PIN":
            return "OUTPUT" if design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return macros[design["components"][comp]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    # Clock trunks are the nets from a clock port through buffers and gates to the last buffer level,
    # up to a partition's clock pin. A leaf net drives register or macro clock pins and nothing else
    # but clock gates, as the macro's last buffer does for its capture registers' gate.
    def trunk_report():
        pin_net = {}
        for name, net in design["nets"].items():
            for comp, pin in net["pins"]:
                pin_net[(comp, pin)] = name
        trunk = []
        leaves = 0
        shared = []
        mixed = []
        try:
            reach = re.search(r"^set\s+pin_access_reach\s+([\d.]+)", open(need(args.settings)).read(), re.M)
            if not reach:
                raise CannotRun(f"no pin_access_reach in {args.settings}")
            pin_access = float(reach.group(1))
            todo = []
            for port in args.clock:
                if port not in design["pins"]:
                    raise CannotRun(f"no port {port} in {args.def_file}")
                todo.append(design["pins"][port]["net"])
            seen = set()
            while todo:
                name = todo.pop()
                if name in seen or name not in design["nets"]:
                    continue
                seen.add(name)
                sinks = 0
                gates = 0
                others = 0
                for comp, pin in design["nets"][name]["pins"]:
                    if comp == "PIN" or direction(comp, pin) != "INPUT":
                        continue
                    master_name = design["components"][comp]["master"]
                    if master_name == args.block:
                        others += 1
                        continue
                    master = macros[master_name]
                    outputs = [item for item, data in master["pins"].items() if data["direction"] == "OUTPUT"]
                    signal_inputs = [item for item, data in master["pins"].items() if data["direction"] == "INPUT"
                                     and data["use"] not in ("POWER", "GROUND")]
                    if "GCLK" in master["pins"]:
                        todo.append(pin_net.get((comp, "GCLK")))
                        gates += pin == "CLK"
                        others += pin != "CLK"
                    elif master["class"].startswith("BLOCK") or pin == "CLK":
                        sinks += 1
                    elif len(outputs) == 1 and len(signal_inputs) == 1:
                        todo.append(pin_net.get((comp, outputs[0])))
                        others += 1
                    elif master["class"] != "CORE ANTENNACELL":
                        others += 1
                if sinks and not others:
                    leaves += 1
                    if gates:
                        shared.append(name)
                else:
                    trunk.append(name)
                    if sinks:
                        mixed.append(name)
            if not trunk:
                raise CannotRun(f"no trunk net from {', '.join(args.clock)}: the DEF has no clock tree")
            unrouted = [name for name in trunk if not design["nets"][name]["wires"] and not design["nets"][name]["vias"]]
            if unrouted:
                raise CannotRun(f"{len(unrouted)} of {len(trunk)} trunk nets have no routed wire in the DEF, first {unrouted[0]}")
        except CannotRun as reason:
            return [f"clock trunk: could not run, {reason}"], None
        shared.sort()
        mixed.sort()

        low_layers = [name for name, data in layers.items() if data["type"] == "ROUTING"
                      and data["index"] < layers[args.lowest_trunk_layer]["index"]]
        stray_length = 0.0
        stray_nets = []
        absent = 0
        checked = 0
        for name in trunk:
            net = design["nets"][name]
            shapes = wire_rects(net, layers) + via_rects(net, design["vias"])
            zone = db.Region()
            for comp, pin in net["pins"]:
                if comp == "PIN":
                    boxes = [box for _, box in design["pins"][pin]["shapes"]]
                else:
                    component = design["components"][comp]
                    master = macros[component["master"]]
                    boxes = [place_rect(box, component["orient"], master["width"], master["height"], component["x"], component["y"])
                             for _, box in master["pins"].get(pin, {}).get("shapes", [])]
                for box in boxes:
                    zone.insert(db.DBox(*box).enlarged(pin_access, pin_access).to_itype(dbu))
            low = db.Region()
            for layer, box in shapes:
                region = db.Region(db.DBox(*box).to_itype(dbu))
                if layer in low_layers:
                    low += region
                entry = layer_map.get(layer)
                if entry is None or layers.get(layer, {}).get("type") != "ROUTING" or box[2] - box[0] <= 0 or box[3] - box[1] <= 0:
                    continue
                checked += 1
                found = db.Region()
                for datatype in entry["shape"]:
                    index = layout.find_layer(entry["number"], datatype)
                    if index is not None:
                        found += db.Region(top.begin_shapes_rec_overlapping(index, db.DBox(*box).to_itype(dbu)))
                if not (region - found).is_empty():
                    absent += 1
            stray = (low - zone).merged()
            if not stray.is_empty():
                length = sum(max(polygon.bbox().width(), polygon.bbox().height()) for polygon in stray.each()) * dbu
                stray_length += length
                stray_nets.append(f"{name} {length:.2f} um")
        lines = [f"clock trunk: {len(trunk)} nets from {', '.join(args.clock)} ({leaves} leaf nets apart), "
                 f"{stray_length:.2f} um of {'/'.join(low_layers)} wire beyond {pin_access:g} um of a pin"
                 + (f", in {len(stray_nets)} nets, first {stray_nets[0]}" if stray_nets else ""),
                 f"clock trunk: {checked} routed shapes compared with the GDS, {absent} not found there",
                 f"clock leaf nets that also drive a clock gate: {len(shared)}" + (f" ({', '.join(shared)})" if shared else ""),
                 f"clock trunk nets that also drive register or macro clock pins: {len(mixed)}"
                 + (f" ({', '.join(mixed[:10])}{' and more' if len(mixed) > 10 else ''})" if mixed else "")]
        return lines, not stray_nets and absent == 0 and checked > 0

    lines, trunk_passed = trunk_report()
    figures += lines
    passed &= bool(trunk_passed)

    # reserved tracks: every fifth track from the outline's lower edge, kept clear of every shape
    # of the layer by the spacing that the shape's width and run along the track require
    entry = layer_map[args.reserved_layer]
    period = pitch * args.reserved_every
    first = die[1] + offset
    tracks = [first + index * period for index in range(int((die[3] - first) / period + 1e-9) + 1)]
    boxes = flat_boxes(layout, top, entry["number"], entry["shape"])
    covered = flat_boxes(layout, top, entry["number"], entry["obstruction"])
    bad = []
    for box, datatype in boxes:
        x1, y1, x2, y2 = box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu
        width = min(x2 - x1, y2 - y1)
        gap = spacing(max(width, wire_width), x2 - x1, runs, rows)
        index = bisect.bisect_left(tracks, (y1 + y2) / 2)
        for track in tracks[max(index - 2, 0):index + 2]:
            distance = max(y1 - (track + wire_width / 2), (track - wire_width / 2) - y2)
            if distance < gap - 1e-6:
                bad.append(f"({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}) datatype {datatype}, {distance:.3f} um from the track at {track:.2f}")
                break
    figures.append(f"reserved {args.reserved_layer} tracks: {len(tracks)} tracks every {period:.2f} um, "
                   f"{len(boxes)} shapes, {len(bad)} on or within spacing" + (f", first {bad[0]}" if bad else ""))
    if covered:
        notes.append(f"{len(covered)} obstruction shapes on {args.reserved_layer}: an abstract was merged in place of a layout")
    passed &= not bad and not covered

    # padding: a cell with enough signal pins keeps its sites clear of the next cell in its row
    padded = {name for name, master in macros.items() if master["class"] == "CORE"
              and sum(pin["use"] not in ("POWER", "GROUND") for pin in master["pins"].values()) >= args.padding_pins}
    placed = []
    for instance in top.each_inst():
        name = instance.cell.name
        master = macros.get(name)
        if master is None or not master["class"].startswith("CORE") or master["class"] == "CORE SPACER":
            continue
        box = db.DBox(0, 0, master["width"], master["height"]).transformed(instance.dcplx_trans)
        placed.append((round(box.bottom, 3), box.left, box.right, name in padded, name))
    placed.sort()
    close = []
    for left, right in zip(placed, placed[1:]):
        if left[0] != right[0]:
            continue
        need_sites = args.padding_sites * (int(left[3]) + int(right[3]))
        gap = right[1] - left[2]
        if need_sites and gap < need_sites * args.site - 1e-6:
            close.append(f"{left[4]} and {right[4]} {gap:.2f} um apart at ({right[1]:.2f}, {right[0]:.2f})")
    figures.append(f"padding: {sum(item[3] for item in placed)} of {len(placed)} cells with {args.padding_pins} or more signal pins, "
                   f"{len(close)} neighbours closer than {args.padding_sites} site each side" + (f", first {close[0]}" if close else ""))
    passed &= not close and len(placed) > 0
    if not placed:
        notes.append("no standard cell found in the GDS's top cell")

    status = write(args.out, title, figures,
                   f"no trunk wire below {args.lowest_trunk_layer} beyond pin access, no shape on or within spacing of a reserved track, "
                   "padding kept", passed, inputs, notes)
    return 2 if trunk_passed is None else status


if __name__ == "__main__":
    sys.exit(main())
