#!/usr/bin/env python3
"""Cells and routes that an ECO changed, from the start and final DEF of a level."""

import argparse
import re
import sys

FILL = re.compile(r"sg13g2_(fill|decap)_")
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
               "TopMetal1", "TopVia2", "TopMetal2"]


def pieces_of(wiring):
    """The wire and via pieces of a net's routing, one for each NEW."""
    return [piece.strip() for piece in re.split(r"\bNEW\b", wiring) if piece.strip()]


def piece_layer(piece):
    """The layer of a wire piece, or the cut layer of a via that a piece ends on."""
    layer = piece.split()[0]
    last = piece.split()[-1]
    via = re.match(r"(Via\d|TopVia\d)", last)
    if via:
        return via.group(1)
    if last.lower().startswith("via"):
        number = int(last[3])
        return "TopVia%d" % (number - 4) if number >= 5 else "Via%d" % number
    return layer


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    cells = {}
    for entry in components.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            sys.exit(f"{path}: unread component: {entry[:120]}")
        name, master, _, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
    routes = {}
    for entry in re.split(r";\s*$", nets.group(1), flags=re.M):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+)", entry)
        if not match:
            sys.exit(f"{path}: unread net: {entry[:120]}")
        head, _, wiring = entry.partition("+ ROUTED")
        pins = " ".join(sorted(re.findall(r"\( \S+ \S+ \)", head)))
        routes[match.group(1)] = (pins, " ".join(wiring.split()))
    return cells, routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_cells, start_routes = read_def(args.start)
    final_cells, final_routes = read_def(args.final)

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    start_logic = logic(start_cells)
    final_logic = logic(final_cells)
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    kept = set(start_logic) & set(final_logic)
    resized = sorted(name for name in kept if start_logic[name][0] != final_logic[name][0])
    moved = sorted(name for name in kept if start_logic[name][1:] != final_logic[name][1:])
    new_nets = sorted(set(final_routes) - set(start_routes))
    gone_nets = sorted(set(start_routes) - set(final_routes))
    rerouted = sorted(name for name in set(start_routes) & set(final_routes)
                      if start_routes[name][1] != final_routes[name][1])
    repinned = [name for name in rerouted if start_routes[name][0] != final_routes[name][0]]
    start_fill = {name: value for name, value in start_cells.items() if FILL.match(value[0])}
    final_fill = {name: value for name, value in final_cells.items() if FILL.match(value[0])}
    fill_change = (len(start_fill), len(final_fill), sum(1 for name in start_fill if final_fill.get(name) != start_fill[name]))

    # wire and via pieces of the rerouted, added and removed nets, by the layer that each lies on
    layers = {}
    for name in rerouted + new_nets + gone_nets:
        before = set(pieces_of(start_routes[name][1])) if name in start_routes else set()
        after = set(pieces_of(final_routes[name][1])) if name in final_routes else set()
        for sign, pieces in (("added", after - before), ("removed", before - after)):
            for piece in pieces:
                layer = piece_layer(piece)
                layers.setdefault(layer, {"added": 0, "removed": 0})[sign] += 1

    with open(args.out, "w") as out:
        out.write(f"start {args.start}\nfinal {args.final}\n")
        out.write(f"cells_added {len(added)}\ncells_removed {len(removed)}\n")
        out.write(f"cells_resized {len(resized)}\ncells_moved {len(moved)}\n")
        out.write(f"nets_added {len(new_nets)}\nnets_removed {len(gone_nets)}\n")
        out.write(f"nets_rerouted {len(rerouted)} ({len(repinned)} of them with changed pins)\n")
        out.write(f"fill cells {fill_change[0]} before, {fill_change[1]} after, {fill_change[2]} changed or gone\n")
        out.write("layers " + (", ".join(f"{layer} +{count['added']} -{count['removed']}" for layer, count in
                                         sorted(layers.items(), key=lambda item: LAYER_ORDER.index(item[0]))) or "none") + "\n")
        for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                             ("rerouted, pins unchanged", [n for n in rerouted if n not in repinned]),
                             ("rerouted, pins changed", repinned), ("nets added", new_nets), ("nets removed", gone_nets)):
            out.write(f"\n{title}:\n")
            for name in names:
                detail = final_logic[name][0] if title == "added" else ""
                out.write(f"  {name} {detail}\n".rstrip() + "\n")
    print(open(args.out).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
