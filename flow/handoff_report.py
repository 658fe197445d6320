#!/usr/bin/env python3
"""Lists a level's hand-off views with their sizes and checks, and gathers its rules, sign-off, timing and power reports."""

import argparse
import hashlib
import json
import re
import shutil
import sys
import time
import tomllib
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


class Item:
    def __init__(self, name):
        self.name = name
        self.faults = []
        self.lines = []

    def fail(self, text):
        self.faults.append(text)

    def note(self, text):
        self.lines.append(text)


def size(path):
    return f"{Path(path).stat().st_size / 1e6:.2f} MB" if Path(path).is_file() else "missing"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def result_of(path):
    """The verdict line of one of the project's check reports, or None."""
    if not Path(path).is_file():
        return None
    found = re.search(r"^result\s+(.*)$", Path(path).read_text(), re.M)
    return found.group(1).strip() if found else None


def need(item, path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        item.fail(f"{path} is missing or empty")
        return False
    return True


def check_report(item, path, what):
    verdict = result_of(path)
    if verdict is None:
        item.fail(f"{what}: no result in {path}")
    elif verdict != "PASS":
        item.fail(f"{what}: {verdict} ({path})")
    else:
        item.note(f"{what}: PASS ({path})")


def bus_names(names):
    return {re.sub(r"\[\d+\]$", "", name) for name in names}


def lef_signal_pins(path):
    text = Path(path).read_text()
    pins = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1[ \t]*$", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            pins.add(name)
    return bus_names(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder")
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--manufacturing", required=True, help="the manufacturability report of the level's GDS")
    parser.add_argument("--signoff", required=True, help="report.json of the level's whole sign-off run")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--extra", action="append", default=[], help="more of the project's check reports to list")
    args = parser.parse_args()

    level = args.level
    out = Path(args.handoff)
    build = Path(args.build)
    items = []
    views = []

    # GDS
    item = Item("GDS")
    gds = out / f"{level}.gds"
    views.append(gds)
    if need(item, gds):
        check_report(item, out / "gds.txt", "placed cells have layout, partitions equal to their own GDS")
    items.append(item)

    # abstract
    item = Item("LEF abstract")
    lef = out / f"{level}.lef"
    views.append(lef)
    if need(item, lef):
        check_report(item, out / "check_views.txt", "pins, size and origin against the DEF, reserved tracks open")
    items.append(item)

    # timing models
    item = Item("Liberty")
    for corner in CORNERS:
        model = out / f"{level}_{corner}.lib"
        views.append(model)
        if not need(item, model):
            continue
        text = model.read_text()
        if not re.search(rf"library\s*\(\s*\"?{level}_{corner}\"?\s*\)", text):
            item.fail(f"{model}: no library {level}_{corner}")
        names = set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", text))
        names |= set(re.findall(r"\bbus\s*\(\s*\"?([^\")]+)\"?\s*\)", text))
        if lef.is_file():
            missing = lef_signal_pins(lef) - bus_names(names)
            if missing:
                item.fail(f"{model}: {len(missing)} LEF signal pins without a pin in the model, first {sorted(missing)[0]}")
            else:
                item.note(f"{model.name}: every LEF signal pin has a pin in the model")
    items.append(item)

    # netlists
    item = Item("Verilog netlists")
    physical_cells = re.compile(r"^\s*(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp)\s", re.M)
    for name, physical in ((f"{level}.v", False), (f"{level}_physical.v", True)):
        netlist = out / name
        views.append(netlist)
        if not need(item, netlist):
            continue
        text = netlist.read_text()
        count = len(physical_cells.findall(text))
        if not re.search(rf"^module\s+{level}\b", text, re.M):
            item.fail(f"{netlist}: no module {level}")
        if physical and count == 0:
            item.fail(f"{netlist}: no fill or diode cell")
        elif not physical and count:
            item.fail(f"{netlist}: {count} fill or diode cells")
        else:
            item.note(f"{name}: {count} fill and diode cells")
    items.append(item)

    # parasitics
    item = Item("SPEF")
    for corner in CORNERS:
        spef = out / f"{level}_{corner}.spef"
        views.append(spef)
        if need(item, spef):
            with open(spef) as source:
                head = source.read(4000)
            if not re.search(rf'^\*DESIGN\s+"?{level}"?', head, re.M):
                item.fail(f"{spef}: not of design {level}")
    items.append(item)

    # spare cells
    item = Item("spare list")
    spares = out / f"{level}_spare_cells.txt"
    views.append(spares)
    if need(item, spares):
        lines = spares.read_text().splitlines()
        if not lines or lines[0].split("\t") != ["group", "instance", "master", "x", "y", "orientation"]:
            item.fail(f"{spares}: no header of group, instance, master, x, y and orientation")
        else:
            groups = {line.split("\t")[0] for line in lines[1:]}
            if not groups:
                item.fail(f"{spares}: no spare")
            else:
                item.note(f"{spares.name}: {len(lines) - 1} spares in {len(groups)} groups")
    items.append(item)

    # constraints
    item = Item("SDC")
    for mode in MODES:
        sdc = out / f"{level}_{mode}.sdc"
        views.append(sdc)
        if not need(item, sdc):
            continue
        text = "\n".join(line for line in sdc.read_text().splitlines() if not line.lstrip().startswith("#"))
        for word in ("source", "/opt/signoff", "at_mean_arrival", "mean_clock_arrival"):
            if re.search(rf"(^|\s){re.escape(word)}\b", text, re.M):
                item.fail(f"{sdc}: still holds '{word}'")
        project = out / "work" / f"sdc_{mode}_project.txt"
        written = out / "work" / f"sdc_{mode}_handoff.txt"
        if need(item, project) and need(item, written):
            first, second = project.read_text(), written.read_text()
            if "worst slack" not in first:
                item.fail(f"{project}: no slack report")
            elif first != second:
                item.fail(f"{sdc}: timing read in a fresh session differs from the project's constraints")
            else:
                item.note(f"{sdc.name}: read in a fresh session, slack and endpoints equal the project's constraints")
    items.append(item)

    # manufacturability rules
    item = Item("manufacturability rules")
    rules = out / "rules"
    rules.mkdir(exist_ok=True)
    source_gds = build / "6_final.gds"
    report = Path(args.manufacturing)
    if need(item, report):
        check_report(item, report, "trunk layers, reserved tracks and padding on the GDS")
        shutil.copyfile(report, rules / report.name)
        stamp = re.search(r"^read\s+\S+6_final\.gds \((.+?)\)", report.read_text(), re.M)
        if source_gds.is_file():
            made = time.strftime("%Y-%m-%d %H:%M", time.localtime(source_gds.stat().st_mtime))
            if not stamp or stamp.group(1) != made:
                item.fail(f"{report} read a GDS of {stamp.group(1) if stamp else 'no date'}, the hand-off's is of {made}")
    flow_rules = build / "6_final_rules.txt"
    if need(item, flow_rules):
        text = flow_rules.read_text()
        counts = re.findall(r"^(.*(?:with less than|on or within).*):\s*(\d+)\s*$", text, re.M)
        if len(counts) < 2:
            item.fail(f"{flow_rules}: unread")
        for what, count in counts:
            if int(count):
                item.fail(f"{flow_rules}: {what}: {count}")
        shutil.copyfile(flow_rules, rules / "6_final_rules.txt")
        item.note(f"final stage: {'; '.join(f'{what}: {count}' for what, count in counts)}")
    items.append(item)

    # sign-off: DRC, LVS, IR drop, timing and power
    signoff = None
    signoff_items = [Item("DRC and LVS"), Item("IR drop"), Item("timing and power")]
    if not Path(args.signoff).is_file():
        for entry in signoff_items:
            entry.fail(f"no whole sign-off run: {args.signoff} is missing")
    else:
        signoff = json.loads(Path(args.signoff).read_text())
        shutil.copyfile(args.signoff, rules / "signoff_report.json")
        checks = signoff.get("checks", {})
        figures = signoff.get("figures", {})
        item = signoff_items[0]
        item.note(f"sign-off verdict {signoff.get('verdict')}, version {signoff.get('version')}")
        hashed = {path: digest for path, digest in signoff.get("inputs", {}).items() if path.endswith(".gds")}
        if source_gds.is_file() and hashed:
            ours = sha256(source_gds)
            if ours not in hashed.values():
                item.fail(f"the sign-off run read another GDS ({', '.join(hashed)})")
        elif not hashed:
            item.fail("the sign-off report names no GDS among its inputs")
        for name in ("drc", "lvs"):
            check = checks.get(name)
            if check is None:
                item.fail(f"{name} was not run")
                continue
            failed = [part for part in check.get("items", []) if part.get("status") != "pass"]
            item.note(f"{name}: {check.get('status')}, {len(check.get('items', []))} items")
            for part in failed:
                item.fail(f"{name} {part.get('name')}: {part.get('text')}")
            if check.get("status") != "pass" and not failed:
                item.fail(f"{name}: {check.get('status')}")

        item = signoff_items[1]
        with open(args.limits, "rb") as source:
            limit = tomllib.load(source).get("limits", {}).get("ir_drop_pct")
        check = checks.get("ir")
        drop = figures.get("ir_drop_pct", (check or {}).get("figures", {}).get("ir_drop_pct"))
        if check is None or drop is None:
            item.fail("ir was not run or gave no ir_drop_pct")
        else:
            item.note(f"static drop {drop:.3f}% of the supply at this level, limit {limit}%")
            if check.get("status") != "pass" or limit is None or drop > limit:
                item.fail(f"ir: {check.get('status')}, {drop:.3f}% against {limit}%")

        item = signoff_items[2]
        for name in ("slack", "power"):
            check = checks.get(name)
            if check is None:
                item.fail(f"{name} was not run")
            elif check.get("status") != "pass":
                item.fail(f"{name}: {check.get('status')}")
        keys = [key for key in sorted(figures) if re.match(r"(setup|hold)_slack_\w*ns$|power_mw$|\w+_power_mw$|clock_(latency|skew)_ns$", key)]
        for key in keys:
            item.note(f"{key} = {figures[key]}")
    items += signoff_items

    # the final stage's own timing, and the project's other checks
    final = build / "6_final.txt"
    if final.is_file():
        text = final.read_text()
        for line in re.findall(r"^(worst slack (?:max|min) .*|tns (?:max|min) .*|hold buffers .*)$", text, re.M):
            signoff_items[2].note(f"final stage: {line}")
    else:
        signoff_items[2].fail(f"{final} is missing")
    for extra in args.extra:
        verdict = result_of(extra)
        signoff_items[2].note(f"{Path(extra).name}: {verdict or 'no result'}")
        if Path(extra).is_file():
            shutil.copyfile(extra, rules / Path(extra).name)

    # summary
    lines = [f"hand-off of {level} from {build}", ""]
    lines.append("views")
    for view in views:
        lines.append(f"  {view.name:<28} {size(view)}")
    lines.append("")
    for item in items:
        lines.append(f"{item.name}: {'FAIL' if item.faults else 'PASS'}")
        lines += [f"  {line}" for line in item.lines]
        lines += [f"  fault: {fault}" for fault in item.faults]
    failed = [item.name for item in items if item.faults]
    lines.append("")
    lines.append(f"result  {'FAIL, ' + ', '.join(failed) if failed else 'PASS'}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
