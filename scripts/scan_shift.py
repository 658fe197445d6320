#!/usr/bin/env python3
"""Scan shift through every chain of a gate netlist: writes the testbench, then judges its log."""

import argparse
import re
import sys
from pathlib import Path

from check_result import CannotRun, cannot_run, need, write
from gate_netlist import port_bits, read_verilog

EXTRA_BITS = 96


def read_chains(path):
    chains = {}
    for line in open(need(path)).read().splitlines():
        found = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+\S+\s+flops\s+(\d+)", line)
        if found:
            chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
        elif line.strip():
            raise CannotRun(f"unread line in {path}: {line}")
    if not chains:
        raise CannotRun(f"no chain in {path}")
    return chains


def through_buffers(module, net, buffers):
    """The net that drives this one through buffers alone, and whether it came through any."""
    drivers = {}
    for name, instance in module["instances"].items():
        if any(instance["cell"].startswith(prefix) for prefix in buffers):
            drivers[instance["pins"]["X"][0]] = instance["pins"]["A"][0]
    for _ in range(100):
        if net not in drivers:
            return net
        net = drivers[net]
    return net


def expected_chains(args):
    """Chain lengths by scan port of the netlist's top, the partitions' chains traced to top ports."""
    chains = read_chains(args.chains)
    if not args.block_chains:
        return chains
    block_chains = read_chains(args.block_chains)
    top = read_verilog(need(args.netlist))[args.top]
    inputs = {bit for bit, direction in port_bits(top).items() if direction == "input"}
    for name, instance in top["instances"].items():
        if instance["cell"] != args.block:
            continue
        for index, net in enumerate(reversed(instance["pins"].get("scan_in", []))):
            if index not in block_chains:
                continue
            source = through_buffers(top, net, ("sg13g2_buf_",))
            found = re.fullmatch(r"scan_in\[(\d+)\]", source)
            if not found or source not in inputs:
                raise CannotRun(f"{name} scan_in[{index}] is driven by {source}, not by a scan input port")
            port = int(found.group(1))
            if port in chains:
                raise CannotRun(f"scan_in[{port}] feeds two chains")
            chains[port] = block_chains[index]
    return chains


def write_bench(args):
    chains = expected_chains(args)
    modules = read_verilog(need(args.netlist))
    if args.top not in modules:
        raise CannotRun(f"no module {args.top} in {args.netlist}")
    ports = modules[args.top]["ports"]
    width = ports["scan_in"]["bits"][0] + 1 if ports["scan_in"]["bits"] else 1
    missing = [chain for chain in range(width) if chain not in chains]
    if missing:
        raise CannotRun(f"scan ports without a chain in the lists: {missing}")
    cycles = max(length for _, length in chains.values()) + EXTRA_BITS
    declarations = []
    connections = []
    for name, port in ports.items():
        vector = f"[{port['bits'][0]}:{port['bits'][1]}] " if port["bits"] else ""
        kind = "wire" if port["direction"] == "output" else "logic"
        declarations.append(f"  {kind} {vector}{name};")
        connections.append(f"    .{name}({name})")
    held = [name for name, port in ports.items() if port["direction"] == "input"
            and name not in ("scan_in", "scan_en", "scan_mode") and not name.endswith("_clk")]
    lengths = ", ".join(str(chains[chain][1]) for chain in range(width))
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
        if len(rows) != len(chains):
            raise CannotRun(f"{len(rows)} chains reported for {len(chains)} expected")
    except CannotRun as reason:
        return cannot_run(args.out, title, reason, inputs)

    failed = []
    checked = 0
    for chain, length, sent, received in rows:
        chain, length = int(chain), int(length)
        if chains[chain][1] != length:
            failed.append(f"chain {chain}: bench length {length} against list {chains[chain][1]}")
            continue
        expected = sent[:len(sent) - length + 1]
        seen = received[length - 1:]
        checked += len(seen)
        if seen == expected:
            continue
        wrong = sum(a != b for a, b in zip(seen, expected))
        unknown = seen.count("x") + seen.count("z")
        latency = next((delay for delay in range(1, len(sent) - 8)
                        if received[delay - 1:] == sent[:len(sent) - delay + 1]), None)
        failed.append(f"chain {chain}: {wrong} of {len(seen)} bits wrong, {unknown} unknown"
                      + (f", the pattern arrives after {latency} cycles instead of {length}" if latency else ""))
    if status != 0:
        failed.append(f"the simulator exited with {status}, which an error or a failed assertion of the run gives")
    figures = [f"{len(rows)} chains of {min(int(row[1]) for row in rows)} to {max(int(row[1]) for row in rows)} flops, "
               f"{checked} bits compared at scan_out, {len(failed)} chains failed"] + failed[:12]
    if len(failed) > 12:
        figures.append(f"and {len(failed) - 12} more")
    return write(args.out, title, figures,
                 "every chain returns its pattern unchanged after exactly its listed length, with scan_en and scan_mode at 1",
                 not failed, inputs, ["shift at 40 ns on the kit's cell models in four states, without timing; "
                                      f"each chain is filled and then checked over {EXTRA_BITS} further bits"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("bench", "judge"))
    parser.add_argument("--netlist", required=True, help="netlist with scan, the partition's module included for the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--block", help="partition master inside the top")
    parser.add_argument("--block-chains", help="the partition's scan_chains.txt")
    parser.add_argument("--extra", action="append", help="more files for the simulator's list")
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
