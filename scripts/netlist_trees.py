"""Fanout cones of clock, reset and enable nets in gate netlists, across a partition's hierarchy."""

import sys

from check_result import CannotRun

sys.setrecursionlimit(10000)


def single_input(cell):
    """The input pin of a buffer or an inverter, else None"""
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [data for data in cell["pins"].values() if data["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    if outputs[0]["function"] in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return inputs[0]
    return None


def outputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]


def is_diode(cell):
    """A cell of one input pin and nothing else, which is how the kit's antenna diode reads"""
    return len(cell["pins"]) == 1 and not cell["flop"] and all(data["direction"] == "input" for data in cell["pins"].values())


class Design:
    """Modules of one or more netlists with the Liberty cells, indexed net by net."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.aliases = {}
        self.driver_index = {}

    def canonical(self, module, net):
        return self.aliases.get(module, {}).get(net, net)

    def index(self, module):
        if module in self.loads:
            return self.loads[module]
        if module not in self.modules:
            raise CannotRun(f"no module {module} in the netlists")
        aliases = {}

        def root(net):
            while net in aliases and aliases[net] != net:
                net = aliases[net]
            return net

        for left, right in self.modules[module]["assigns"]:
            first, second = root(left), root(right)
            if first != second:
                aliases[first] = second
        self.aliases[module] = {net: root(net) for net in aliases}
        loads = {}
        for name, instance in self.modules[module]["instances"].items():
            for pin, nets in instance["pins"].items():
                for net in nets:
                    loads.setdefault(self.canonical(module, net), []).append((name, pin))
        self.loads[module] = loads
        return loads

    def drivers(self, module):
        if module not in self.driver_index:
            drivers = {}
            for name, instance in self.modules[module]["instances"].items():
                cell = self.cells.get(instance["cell"])
                if cell is None:
                    continue
                for pin in outputs_of(cell):
                    for net in instance["pins"].get(pin, []):
                        drivers[self.canonical(module, net)] = name
            self.driver_index[module] = drivers
        return self.driver_index[module]

    def source(self, module, net):
        """The cell that drives net through buffers and inverters, and the buffers and inverters passed"""
        self.index(module)
        drivers = self.drivers(module)
        passed = []
        net = self.canonical(module, net)
        while net in drivers and len(passed) < 1000:
            name = drivers[net]
            cell = self.cells[self.master(module, name)]
            pin = single_input(cell)
            if pin is None:
                return name, passed
            passed.append(name)
            net = self.net_of(module, name, pin)
        return None, passed

    def master(self, module, name):
        return self.modules[module]["instances"][name]["cell"]

    def net_of(self, module, name, pin):
        nets = self.modules[module]["instances"][name]["pins"].get(pin, [])
        return self.canonical(module, nets[0]) if len(nets) == 1 else None


class Cone:
    """Cells and end pins reached from a start net.

    classify(master, cell, pin) gives ("through", [output pins]), ("end", kind) or ("load", kind)
    for each load pin; cell is None for a partition instance or an unknown master. Partition
    instances whose module is in enter are walked into, with names joined by '/'.
    """

    def __init__(self, design, module, net, classify, enter=()):
        self.design = design
        self.cells = {}
        self.inputs = {}
        self.ends = []
        self.loads = []
        self.drivers = {}
        start = (module, "", design.canonical(module, net))
        self.drivers[start] = None
        pending = [start]
        seen = {start}
        while pending:
            module, prefix, net = pending.pop()
            for name, pin in design.index(module).get(net, []):
                master = design.master(module, name)
                full = prefix + name
                if master in enter:
                    if design.modules[master]["ports"].get(pin, {}).get("direction") != "input":
                        continue
                    port_net = design.canonical(master, pin)
                    inner = (master, full + "/", port_net)
                    if inner not in seen:
                        seen.add(inner)
                        self.drivers[inner] = self.drivers[(module, prefix, net)]
                        pending.append(inner)
                    continue
                cell = design.cells.get(master)
                if cell is not None and cell["pins"].get(pin, {}).get("direction") == "output":
                    continue
                action, detail = classify(master, cell, pin)
                if action == "end":
                    self.ends.append((full, master, pin, detail, self.drivers[(module, prefix, net)]))
                    continue
                if action == "load":
                    self.loads.append((full, master, pin, detail, self.drivers[(module, prefix, net)]))
                    continue
                self.cells.setdefault(full, master)
                self.inputs.setdefault(full, []).append(self.drivers[(module, prefix, net)])
                for output in detail:
                    out_net = design.net_of(module, name, output)
                    if out_net is None:
                        continue
                    node = (module, prefix, out_net)
                    if node not in seen:
                        seen.add(node)
                        self.drivers[node] = full
                        pending.append(node)
        self.depths = {}

    def depth(self, cell):
        """Cells on the longest path from the start net up to and including cell"""
        if cell is None:
            return 0
        if cell not in self.depths:
            self.depths[cell] = 1 + max(self.depth(driver) for driver in self.inputs[cell])
        return self.depths[cell]

    def chain(self, cell):
        """The cells of the longest path from the start to cell, first to last"""
        path = []
        while cell is not None:
            path.append(cell)
            cell = max(self.inputs[cell], key=self.depth)
        return path[::-1]

    def reaching(self, kinds):
        """Cells of the cone on a path to an end or a load of one of the kinds"""
        found = set()
        for _, _, _, kind, driver in self.ends + self.loads:
            if kind not in kinds:
                continue
            pending = [driver]
            while pending:
                cell = pending.pop()
                if cell is None or cell in found:
                    continue
                found.add(cell)
                pending.extend(self.inputs[cell])
        return found


def clock_classifier(blocks=()):
    """Through buffers, inverters and clock gates, to register, macro and partition clock pins"""

    def classify(master, cell, pin):
        if master in blocks:
            return "end", "partition"
        if cell is None:
            raise CannotRun(f"no Liberty cell {master}")
        if is_diode(cell):
            return "load", "diode"
        data = cell["pins"].get(pin)
        if data is None:
            raise CannotRun(f"{master} has no pin {pin}")
        if cell["clock_gate"] and data["clock"]:
            return "through", outputs_of(cell)
        if single_input(cell) == pin:
            return "through", outputs_of(cell)
        if data["clock"] and (cell["flop"] or cell["latch"]):
            return "end", "register"
        if data["clock"] and not cell["flop"] and not cell["latch"] and not cell["clock_gate"]:
            return "end", "macro"
        return "load", "other"

    return classify


def signal_classifier(wanted, blocks=()):
    """Through every combinational cell, to the pins that wanted(master, cell, pin) names"""

    def classify(master, cell, pin):
        if master in blocks:
            return "load", f"partition {pin}"
        if cell is None:
            raise CannotRun(f"no Liberty cell {master}")
        if is_diode(cell):
            return "load", "diode"
        if pin not in cell["pins"]:
            raise CannotRun(f"{master} has no pin {pin}")
        kind = wanted(master, cell, pin)
        if kind:
            return "end", kind
        sequential = cell["flop"] or cell["latch"] or cell["clock_gate"] or any(data["clock"] for data in cell["pins"].values())
        if sequential or not outputs_of(cell):
            return "load", "other"
        return "through", outputs_of(cell)

    return classify
