#!/usr/bin/env python3
"""Hold cells of a routed layout by the class of path that they delay.

A cell counts for the first class that one of its loads, past buffers, belongs to: an SRAM input,
a partition pin, a host or BIST port, then scan data alone (every load a scan data pin)."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_def import read_def, read_lef  # noqa: E402

CLASSES = ["SRAM inputs", "partition ports", "host and BIST ports", "scan", "other"]
HOST_PORTS = re.compile(r"^(cfg_|meas_|bist_)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", default="srx_chan", help="master of the hardened partitions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, _, masters = read_lef(args.lef)
    design = read_def(args.def_file, {}, routing=False)
    components = design["components"]
    missing = sorted({comp["master"] for comp in components.values() if comp["master"] not in masters})
    if missing:
        print(f"no LEF view of {', '.join(missing)}", file=sys.stderr)
        return 2

    def is_hold(name):
        master = components[name]["master"]
        return re.fullmatch(r"hold\d+", name) is not None or master.startswith("sg13g2_dlygate")

    def is_repeater(name):
        master = components[name]["master"]
        return is_hold(name) or re.match(r"sg13g2_(buf|inv)_\d+$", master) is not None

    # drivers and loads of every net
    driver = {}
    loads = defaultdict(list)
    output_of = {}
    input_nets = defaultdict(list)
    for net_name, net in design["nets"].items():
        for comp, pin in net["pins"]:
            if comp == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "OUTPUT":
                    loads[net_name].append(("PIN", pin))
                else:
                    driver[net_name] = ("PIN", pin)
                continue
            master = masters[components[comp]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver[net_name] = (comp, pin)
                output_of[comp] = net_name
            else:
                loads[net_name].append((comp, pin))
                input_nets[comp].append(net_name)

    def sinks(net_name, seen):
        found = []
        for comp, pin in loads.get(net_name, []):
            if comp != "PIN" and is_repeater(comp) and comp not in seen:
                seen.add(comp)
                found += sinks(output_of.get(comp, ""), seen)
            else:
                found.append((comp, pin))
        return found

    def source(comp):
        seen = set()
        while comp != "PIN" and is_repeater(comp) and comp not in seen:
            seen.add(comp)
            nets = input_nets.get(comp, [])
            if not nets or nets[0] not in driver:
                return ("none", "")
            comp, pin = driver[nets[0]]
            if comp == "PIN":
                return ("PIN", pin)
        return (comp, "")

    def classify(name):
        ends = sinks(output_of.get(name, ""), {name})
        start = source(name)
        kinds = [components[comp]["master"] if comp != "PIN" else "PIN" for comp, _ in ends]
        if any(kind.startswith("RM_") for kind in kinds):
            return "SRAM inputs"
        start_master = components[start[0]]["master"] if start[0] not in ("PIN", "none") else start[0]
        if args.block in kinds or start_master == args.block:
            return "partition ports"
        if (start[0] == "PIN" and HOST_PORTS.match(start[1])) or any(comp == "PIN" and HOST_PORTS.match(pin) for comp, pin in ends):
            return "host and BIST ports"
        if ends and all(pin == "SCD" for _, pin in ends):
            return "scan"
        return "other"

    counts = defaultdict(int)
    areas = defaultdict(float)
    detail = defaultdict(lambda: defaultdict(int))
    for name, comp in components.items():
        if not is_hold(name):
            continue
        kind = classify(name)
        master = masters[comp["master"]]
        counts[kind] += 1
        areas[kind] += master["width"] * master["height"]
        start = source(name)
        start_master = components[start[0]]["master"] if start[0] not in ("PIN", "none") else start[0]
        origin = start[1] if start[0] == "PIN" else start_master
        detail[kind][re.sub(r"\[\d+\]$", "", re.sub(r"_\d+$", "", origin))] += 1

    total = sum(counts.values())
    lines = [f"hold cells of {args.def_file} by path class", f"{'class':24s} {'cells':>6s} {'area (um2)':>11s} {'share':>6s}"]
    for kind in CLASSES:
        share = 100 * counts[kind] / total if total else 0.0
        lines.append(f"{kind:24s} {counts[kind]:6d} {areas[kind]:11.1f} {share:5.1f}%")
    lines.append(f"{'all':24s} {total:6d} {sum(areas.values()):11.1f}")
    lines.append("")
    lines.append("starts of each class (driver master, or port), most frequent first")
    for kind in CLASSES:
        top = sorted(detail[kind].items(), key=lambda item: -item[1])[:8]
        lines.append(f"{kind}: " + ", ".join(f"{origin} {count}" for origin, count in top))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if total else 1


if __name__ == "__main__":
    sys.exit(main())
