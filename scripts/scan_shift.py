#!/usr/bin/env python3
"""Scan shift through every chain of a gate netlist: writes the testbench, then judges its log."""

import argparse
import re
import sys
from pathlib import Path

from check_result import CannotRun, cannot_run, need, write
from gate_netlist import port_bits, read_liberty, read_verilog

EXTRA_BITS = 96
SCAN_DATA_PIN = "SCD"


class Broken(Exception):
    pass


def read_chains(path):
    chains = {}
    for line in open(need(path)).read().splitlines():
        found = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+\S+\s+flops\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s*$", line)
        if found:
            first, last = (re.sub(r"\\(.)", r"\1", name) for name in found.group(4, 5))
            chains[int(found.group(1))] = {"clock": found.group(2), "length": int(found.group(3)), "first": first, "last": last}
        elif line.strip():
            raise CannotRun(f"unread line in {path}: {line}")
    if not chains:
        raise CannotRun(f"no chain in {path}")
    return chains


def bit_names(port, name):
    if port["bits"] is None:
        return [name]
    high, low = port["bits"]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Design:
    """A netlist with its partition modules, traced backwards from net to driver."""

    def __init__(self, paths, liberty_paths):
        self.modules = {}
        for path in paths:
            self.modules.update(read_verilog(need(path)))
        self.cells = read_liberty([need(path) for path in liberty_paths])
        self.kinds = {}
        for name, cell in self.cells.items():
            inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
            outputs = {pin: info for pin, info in cell["pins"].items() if info["direction"] == "output"}
            if cell["flop"] and SCAN_DATA_PIN in cell["pins"]:
                self.kinds[name] = ("flop", {pin: info["function"] == "IQN" for pin, info in outputs.items()})
            elif len(inputs) == 1 and len(outputs) == 1:
                function = (next(iter(outputs.values()))["function"] or "").replace("(", "").replace(")", "")
                if function == inputs[0]:
                    self.kinds[name] = ("buffer", inputs[0])
                elif function == "!" + inputs[0]:
                    self.kinds[name] = ("inverter", inputs[0])
        self.drivers = {}

    def connection(self, module, instance, pin):
        """Nets on an instance pin, most significant bit first, buses spelled out bit by bit."""
        nets = self.modules[module]["instances"][instance]["pins"].get(pin, [])
        cell = self.modules[module]["instances"][instance]["cell"]
        if cell not in self.modules:
            return nets
        port = self.modules[cell]["ports"].get(pin)
        if port is None:
            raise Broken(f"{instance} connects {pin}, which {cell} lacks")
        bits = bit_names(port, pin)
        if len(nets) == 1 and len(bits) > 1 and "[" not in nets[0]:
            nets = bit_names(port, nets[0])
        if len(nets) != len(bits):
            raise Broken(f"{instance}.{pin} has {len(nets)} nets for {len(bits)} bits")
        return nets

    def driver_index(self, module):
        if module in self.drivers:
            return self.drivers[module]
        index = {}
        for name, instance in self.modules[module]["instances"].items():
            cell = instance["cell"]
            if cell in self.modules:
                for pin, port in self.modules[cell]["ports"].items():
                    if port["direction"] == "output" and pin in instance["pins"]:
                        for net, bit in zip(self.connection(module, name, pin), bit_names(port, pin)):
                            index[net] = (name, bit)
            elif cell in self.cells:
                for pin, nets in instance["pins"].items():
                    if self.cells[cell]["pins"].get(pin, {}).get("direction") == "output" and nets:
                        index[nets[0]] = (name, pin)
            else:
                for pin, nets in instance["pins"].items():
                    for net in nets:
                        index.setdefault(net, (name, pin))
        for left, right in self.modules[module]["assigns"]:
            index[left] = (None, right)
        self.drivers[module] = index
        return index

    def trace(self, top, port):
        """Flops (first to last), inverting stages and partition pins between an output port and its source."""
        module, net, scope = top, port, []
        flops, inversions, crossings = [], 0, []
        visited = set()
        while True:
            prefix = "".join(f"{instance}/" for _, instance in scope)
            if (prefix, net) in visited:
                raise Broken(f"the trace from {port} loops at {prefix}{net}")
            visited.add((prefix, net))
            driver = self.driver_index(module).get(net)
            if driver is None:
                if port_bits(self.modules[module]).get(net) != "input":
                    raise Broken(f"net {prefix}{net} has no driver")
                if not scope:
                    return {"source": net, "flops": flops[::-1], "inversions": inversions, "crossings": crossings[::-1]}
                module, instance = scope.pop()
                crossings.append((prefix[:-1], net))
                name = net.partition("[")[0]
                cell = self.modules[module]["instances"][instance]["cell"]
                bits = bit_names(self.modules[cell]["ports"][name], name)
                net = self.connection(module, instance, name)[bits.index(net)]
                continue
            instance, pin = driver
            if instance is None:
                net = pin
                continue
            cell = self.modules[module]["instances"][instance]["cell"]
            if cell in self.modules:
                scope.append((module, instance))
                crossings.append((prefix + instance, pin))
                module, net = cell, pin
                continue
            kind = self.kinds.get(cell)
            if kind is None:
                raise Broken(f"{prefix}{instance} ({cell}) drives the chain but is neither a buffer, an inverter nor a scan flop")
            if kind[0] == "flop":
                flops.append(prefix + instance)
                inversions += kind[1].get(pin, False)
                input_pin = SCAN_DATA_PIN
            else:
                inversions += kind[0] == "inverter"
                input_pin = kind[1]
            nets = self.modules[module]["instances"][instance]["pins"].get(input_pin)
            if not nets:
                raise Broken(f"{prefix}{instance} ({cell}) has nothing on {input_pin}")
            net = nets[0]


def expected_chains(args):
    """Each scan output traced through the netlist and held to the chain lists."""
    if not args.liberty:
        raise CannotRun("no Liberty file to tell buffers, inverters and scan flops")
    design = Design([args.netlist] + (args.extra or []), args.liberty)
    if args.top not in design.modules:
        raise CannotRun(f"no module {args.top} in {args.netlist}")
    chains = read_chains(args.chains)
    block_chains = read_chains(args.block_chains) if args.block_chains else {}
    if args.block and args.block not in design.modules:
        raise CannotRun(f"no module {args.block} among {', '.join([args.netlist] + (args.extra or []))}")
    ports = design.modules[args.top]["ports"]
    if "scan_out" not in ports or "scan_in" not in ports:
        raise CannotRun(f"{args.top} has no scan_in or scan_out port")
    instances = sorted(name for name, instance in design.modules[args.top]["instances"].items() if instance["cell"] == args.block)
    if args.block and not instances:
        raise CannotRun(f"no instance of {args.block} in {args.top}")

    results = {}
    reached = set()
    for port in bit_names(ports["scan_out"], "scan_out"):
        index = int(port[port.index("[") + 1:-1]) if "[" in port else 0
        result = {"length": None, "inversions": 0, "faults": []}
        results[index] = result
        try:
            traced = design.trace(args.top, port)
        except Broken as reason:
            result["faults"].append(str(reason))
            result["length"] = chains.get(index, {}).get("length")
            continue
        result["inversions"] = traced["inversions"]
        result["crossings"] = traced["crossings"]
        source = f"scan_in[{index}]" if ports["scan_in"]["bits"] else "scan_in"
        if traced["source"] != source:
            result["faults"].append(f"starts at {traced['source']}, not at {source}")
        crossings = traced["crossings"]
        if crossings:
            instance, pin = crossings[-1]
            found = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            number = int(found.group(1)) if found else None
            if crossings != [(instance, f"scan_in[{number}]"), (instance, pin)]:
                result["faults"].append(f"passes partition pins {', '.join(f'{a}.{b}' for a, b in crossings)}")
            listed = dict(block_chains.get(number, {}))
            for end in ("first", "last"):
                if end in listed:
                    listed[end] = f"{instance}/{listed[end]}"
            where = f"{instance} chain {number}"
            if (instance, number) in reached:
                result["faults"].append(f"{where} reaches two scan outputs")
            reached.add((instance, number))
        else:
            listed = chains.get(index, {})
            where = f"chain {index} of the list"
        if not listed:
            result["faults"].append(f"{where} is not in the chain lists")
            result["length"] = len(traced["flops"])
            continue
        result["length"] = listed["length"]
        if len(traced["flops"]) != listed["length"]:
            result["faults"].append(f"{len(traced['flops'])} flops traced, {where} gives {listed['length']}")
        elif traced["flops"] and traced["flops"][0] != listed["first"] or traced["flops"][-1] != listed["last"]:
            result["faults"].append(f"runs from {traced['flops'][0]} to {traced['flops'][-1]}, "
                                    f"{where} from {listed['first']} to {listed['last']}")
        if traced["inversions"] % 2:
            result["faults"].append(f"inverts its data ({traced['inversions']} inverting stage{'s' if traced['inversions'] > 1 else ''}), "
                                    "which the chain lists do not declare")

    for instance in instances:
        for number in block_chains:
            if (instance, number) not in reached:
                results.setdefault(f"{instance} chain {number}", {"length": None, "inversions": 0, "faults": []})["faults"].append(
                    "reaches no scan output of the top")
    for number in chains:
        if number not in results:
            results[f"listed chain {number}"] = {"length": None, "inversions": 0, "faults": ["has no scan output"]}
    return results


def write_bench(args):
    chains = expected_chains(args)
    ports = read_verilog(need(args.netlist))[args.top]["ports"]
    width = len(bit_names(ports["scan_in"], "scan_in"))
    lengths = [chains[chain]["length"] or 0 for chain in range(width)]
    if not any(lengths):
        raise CannotRun("no chain length known")
    cycles = max(lengths) + EXTRA_BITS
    declarations = []
    connections = []
    for name, port in ports.items():
        vector = f"[{port['bits'][0]}:{port['bits'][1]}] " if port["bits"] else ""
        kind = "wire" if port["direction"] == "output" else "logic"
        declarations.append(f"  {kind} {vector}{name};")
        connections.append(f"    .{name}({name})")
    held = [name for name, port in ports.items() if port["direction"] == "input"
            and name not in ("scan_in", "scan_en", "scan_mode") and not name.endswith("_clk")]
    lengths = ", ".join(str(length) for length in lengths)
    clocks = [name for name in ports if name.endswith("_clk")]
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declarations)}

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  logic stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];

  {args.top} dut (
{(","+chr(10)).join(connections)}
  );

  // shift clocks, 40 ns, in phase
  initial begin
{"".join(f"    {clock} = 1'b0;{chr(10)}" for clock in clocks)}    forever begin
      #20;
{"".join(f"      {clock} = ~{clock};{chr(10)}" for clock in clocks)}    end
  end

  initial begin
    logic [31:0] state;
{"".join(f"    {name} = '0;{chr(10)}" for name in held if not name.endswith("_rst_n"))}{"".join(f"    {name} = 1'b1;{chr(10)}" for name in held if name.endswith("_rst_n"))}    scan_en = 1'b1;
    scan_mode = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
        stimulus[chain][cycle] = state[0];
      end
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #20;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
      #10;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("SCAN chain %0d length %0d in ", chain, LENGTH[chain]);
      for (int cycle = 0; cycle < CYCLES; cycle++) $write("%b", stimulus[chain][cycle]);
      $write(" out ");
      for (int cycle = 0; cycle < CYCLES; cycle++) $write("%b", response[chain][cycle]);
      $write("\\n");
    end
    $display("SCAN done");
    $finish;
  end
endmodule
"""
    out = Path(args.bench)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(bench)
    files = [args.netlist] + (args.extra or [])
    Path(args.file_list).write_text("\n".join(files + [str(out)]) + "\n")
    return 0


def judge(args):
    title = f"scan shift through every chain of {args.top}"
    inputs = [args.log, args.netlist, args.chains] + ([args.block_chains] if args.block_chains else []) + (args.extra or [])
    try:
        text = open(need(args.log)).read()
        status = int(open(need(args.log + ".exit")).read().strip())
        chains = expected_chains(args)
        if "SCAN done" not in text:
            raise CannotRun(f"the simulation ended before its report ({args.log})")
        rows = re.findall(r"^SCAN chain (\d+) length (\d+) in ([01xz]+) out ([01xz]+)$", text, re.M)
        ports = [chain for chain in chains if isinstance(chain, int)]
        if sorted(int(row[0]) for row in rows) != sorted(ports):
            raise CannotRun(f"{len(rows)} chains reported for {len(ports)} scan outputs")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    failed = [f"{chain}: {'; '.join(chain_faults['faults'])}" for chain, chain_faults in chains.items() if not isinstance(chain, int)]
    checked = 0
    for chain, length, sent, received in rows:
        chain, length = int(chain), int(length)
        faults = list(chains[chain]["faults"])
        if chains[chain]["length"] != length:
            faults.append(f"bench length {length} against {chains[chain]['length']}")
        elif length:
            # an odd number of inverting stages returns the pattern inverted
            if chains[chain]["inversions"] % 2:
                sent = sent.translate(str.maketrans("01", "10"))
            expected = sent[:len(sent) - length + 1]
            seen = received[length - 1:]
            checked += len(seen)
            if seen != expected:
                wrong = sum(a != b for a, b in zip(seen, expected))
                unknown = seen.count("x") + seen.count("z")
                inverted = sent.translate(str.maketrans("01", "10"))
                latency = next((delay for delay in range(1, len(sent) - 8)
                                if received[delay - 1:] == sent[:len(sent) - delay + 1]), None)
                inverted_latency = next((delay for delay in range(1, len(sent) - 8)
                                         if received[delay - 1:] == inverted[:len(sent) - delay + 1]), None)
                faults.append(f"{wrong} of {len(seen)} bits wrong, {unknown} unknown"
                              + (f", the pattern arrives after {latency} cycles instead of {length}" if latency else "")
                              + (f", the pattern arrives inverted after {inverted_latency} cycles" if inverted_latency else ""))
        if faults:
            failed.append(f"chain {chain}: {'; '.join(faults)}")
    if status != 0:
        failed.append(f"the simulator exited with {status}, which an error or a failed assertion of the run gives")

    lengths = [int(row[1]) for row in rows]
    through = [chain for chain in chains.values() if chain.get("crossings")]
    stages = [chain["inversions"] for chain in chains.values() if chain["inversions"]]
    figures = [f"{len(rows)} chains of {min(lengths)} to {max(lengths)} flops ({len(through)} through partition pins), "
               f"{checked} bits compared at scan_out, {len(failed)} failed",
               f"{len(stages)} chains pass inverters between their ports and flops"
               + (f", {min(stages)} to {max(stages)} inverting stages each" if stages else "")] + failed[:12]
    if len(failed) > 12:
        figures.append(f"and {len(failed) - 12} more")
    return write(args.out, title, figures,
                 "every chain traced from scan_in to scan_out through buffers and an even number of inverters, with its listed "
                 "flops, and returning its pattern after exactly its listed length, with scan_en and scan_mode at 1",
                 not failed, inputs + (args.liberty or []), ["shift at 40 ns on the kit's cell models in four states, without timing; "
                                                            f"each chain is filled and then checked over {EXTRA_BITS} further bits"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("bench", "judge"))
    parser.add_argument("--netlist", required=True, help="netlist with scan, the partition's module included for the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--block", help="partition master inside the top")
    parser.add_argument("--block-chains", help="the partition's scan_chains.txt")
    parser.add_argument("--extra", action="append", help="the partition's netlist, for the trace and the simulator")
    parser.add_argument("--liberty", action="append", help="Liberty files that tell buffers, inverters and scan flops")
    parser.add_argument("--bench")
    parser.add_argument("--file-list")
    parser.add_argument("--log")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.action == "bench":
        try:
            return write_bench(args)
        except CannotRun as reason:
            print(f"FAIL, could not write the bench: {reason}")
            return 2
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
