#!/usr/bin/env python3
"""Lockstep of srx_top against a copy with its power clock gates held open: register list, bench and verdict."""

import argparse
import json
import re
import sys
import time
from pathlib import Path

from check_result import CannotRun, cannot_run, need, write

TITLE = "clock gate enables of srx_top against a copy with its power gates held open, lockstep over the bench runs"

# Every clock gate of the top outside the partitions, by instance path with indices left out.
# A power gate's registers compute their own value whenever its enable is low, so the open copy
# must match. A functional gate's enable is its registers' load condition, so it stays as built.
GATE_CLASSES = {
    "u_sequencer.u_control_gate": ("open", "state, pass windows, strobes, flags and top registers each carry their own condition"),
    "u_raw.g_bank_control[].u_gate": ("open", "macro port registers follow selected, which is 0 while the bank is idle and drained"),
    "u_raw.u_bist_control_gate": ("open", "BIST port registers follow bist_selected, 0 while no request or read is under way"),
    "u_residual.g_bank_control[].u_gate": ("open", "macro port registers follow selected, which is 0 while the bank is idle and drained"),
    "u_residual.u_bist_control_gate": ("open", "BIST port registers follow bist_selected, 0 while no request or read is under way"),
    "u_bist.u_control_gate": ("open", "mode, partition strobes and read stages follow enable_q and request, 0 outside BIST"),
    "u_meas.u_pointer_gate": ("open", "pointers carry word_valid and buffer_pop, rpt_ready is recomputed from them"),
    "u_meas.u_record_gate": ("open", "record selection and port strobes carry their conditions and clear to their idle values"),
    "u_cfg.u_control_gate": ("open", "parser, queue pointers, cfg_tready and apply strobes carry beat, accept and pop"),
    "u_capture.u_state_gate": ("open", "frame, bank and event registers carry sample, clear, bank and BIST conditions"),
    "u_capture.u_fifo.u_read_pointer_gate": ("open", "read pointer carries pop and read_clear, read_valid follows pop"),
    "u_canceller.u_strobe_gate": ("open", "engine strobes follow corrected_valid"),
    "u_capture.u_capture_gate": ("functional", "sample numbering counts every edge of the gate (packing and period number carry sample_seen)"),
    "u_capture.u_port_gate": ("functional", "ADC port register loads adc_data on every edge"),
    "u_capture.u_fifo.g_entry[].u_gate": ("functional", "FIFO entry loads the write data on every edge"),
    "u_capture.u_fifo.u_read_data_gate": ("functional", "FIFO read data loads on every pop"),
    "u_sequencer.u_period_gate": ("functional", "period fields load on every start_period"),
    "u_sequencer.u_own_gate": ("functional", "own register write loads FRAME_START or PERIOD on every edge"),
    "u_sequencer.u_delayed_gate": ("functional", "register write address and data load on every request"),
    "u_sequencer.g_engine_port[].u_gate": ("functional", "partition register port loads on every reg_valid"),
    "u_sequencer.u_record_gate": ("functional", "status words load on every period_done"),
    "u_bist.u_request_gate": ("functional", "BIST request registers load on every bist_men"),
    "u_bist.u_partition_gate": ("functional", "read data stages load on every cycle of BIST (partition address and data carry selected)"),
    "u_bist.u_dout_gate": ("functional", "bist_dout loads on the last read stage"),
    "u_canceller.u_hub_gate": ("functional", "replica, sum and residual pipeline loads on every cycle of a pass"),
    "u_canceller.u_out_gate": ("functional", "corrected word to the partitions loads on every valid_out"),
    "u_cfg.u_beat_gate": ("functional", "beat registers load on every accepted beat"),
    "u_cfg.u_header_gate": ("functional", "register index counts every beat after the header"),
    "u_cfg.g_entry[].u_gate": ("functional", "queue entry loads on every store to it"),
    "u_cfg.u_apply_gate": ("functional", "apply fields load on every pop"),
    "u_meas.g_engine[].u_word_gate": ("functional", "report word register loads on every rpt_valid"),
    "u_meas.g_engine[].g_entry[].u_gate": ("functional", "report buffer entry loads on every write to it"),
    "u_meas.u_out_gate": ("functional", "meas_tdata loads on every word sent to the port"),
    "u_meas.u_skid_gate": ("functional", "skid word loads on every stalled accept"),
    "u_raw.g_bank[].u_gate": ("functional", "bank address and write data load on every access"),
    "u_raw.g_macro[].u_bist_gate": ("functional", "BIST address, data and mask load on every selected request"),
    "u_raw.g_macro[].u_gate": ("functional", "read data register loads A_DOUT at every macro edge, which a write also changes"),
    "u_raw.g_macro[].u_sram_gate": ("functional", "drives only the macro's clock pins, no flip-flop of the top"),
    "u_raw.u_transport_gate": ("functional", "transport register loads on every read_ready"),
    "u_raw.u_bist_out_gate": ("functional", "BIST read data loads on every bist_read_ready"),
    "u_residual.g_bank[].u_gate": ("functional", "bank address and write data load on every access"),
    "u_residual.g_macro[].u_bist_gate": ("functional", "BIST address, data and mask load on every selected request"),
    "u_residual.g_macro[].u_gate": ("functional", "read data register loads A_DOUT at every macro edge, which a write also changes"),
    "u_residual.g_macro[].u_sram_gate": ("functional", "drives only the macro's clock pins, no flip-flop of the top"),
    "u_residual.u_transport_gate": ("functional", "transport register loads on every read_ready"),
    "u_residual.u_bist_out_gate": ("functional", "BIST read data loads on every bist_read_ready"),
}

FLOP_TYPES = {"$dff", "$aldff", "$adff", "$dffe", "$adffe", "$aldffe", "$dffsr", "$sdff", "$sdffe", "$sdffce"}
RESET_TYPES = {"$aldff", "$adff", "$adffe", "$aldffe", "$dffsr"}
GATE_CELL = "sg13g2_slgcp_1"
GATE_INSTANCE = "sg13g2_slgcp_1 u_cell ( .CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gated_clk) );"


def pattern(path):
    return re.sub(r"\[\d+\]", "[]", path)


def elaborate(design, top):
    modules = json.load(open(need(design)))["modules"]
    if top not in modules:
        raise CannotRun(f"{top} is not in {design}")
    module = modules[top]
    cells = module["cells"]
    ports = {bit: name for name, port in module["ports"].items() for bit in port["bits"]}

    gates = {}
    gated = {}
    buffered = {}
    for name, cell in cells.items():
        if cell["type"] in ("$buf", "$pos") and len(cell["connections"]["Y"]) == 1:
            buffered[cell["connections"]["Y"][0]] = cell["connections"]["A"][0]
        if cell["type"] == GATE_CELL:
            if not name.endswith(".u_cell"):
                raise CannotRun(f"clock gate cell {name} outside the wrapper")
            path = name[: -len(".u_cell")]
            gates[path] = {"clock": cell["connections"]["CLK"][0], "registers": [], "bits": 0}
            gated[cell["connections"]["GCLK"][0]] = path

    def clock_of(bit):
        path = None
        for _ in range(20):
            if bit in buffered:
                bit = buffered[bit]
                continue
            if bit in gated:
                path = path or gated[bit]
                bit = gates[gated[bit]]["clock"]
                continue
            break
        if bit not in ports:
            raise CannotRun(f"clock net {bit} reaches no port")
        return ports[bit], path

    for gate in gates.values():
        gate["domain"] = clock_of(gate["clock"])[0]

    registers = []
    memories = set()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in FLOP_TYPES:
            if not name.startswith("$driver$"):
                raise CannotRun(f"flip-flop {name} has no variable name")
            clock, gate = clock_of(cell["connections"]["CLK"][0])
            width = int(cell["parameters"]["WIDTH"], 2)
            registers.append({"name": name[len("$driver$"):], "width": width, "clock": clock, "gate": gate,
                              "reset": kind in RESET_TYPES})
        elif kind == "$memwr_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            if memory in memories:
                continue
            memories.add(memory)
            info = module["memories"][memory]
            clock, gate = clock_of(cell["connections"]["CLK"][0])
            offset = int(info["start_offset"])
            for word in range(offset, offset + int(info["size"])):
                registers.append({"name": f"{memory}[{word}]", "width": int(info["width"]), "clock": clock, "gate": gate,
                                  "reset": False})
        elif kind.startswith("$mem") and kind not in ("$memrd_v2", "$memwr_v2"):
            raise CannotRun(f"memory cell {name} of type {kind}")
        elif kind.startswith("$") and ("ff" in kind or "latch" in kind or kind.startswith("$sr")):
            raise CannotRun(f"storage cell {name} of type {kind} is not handled")

    for register in registers:
        if register["gate"]:
            gates[register["gate"]]["registers"].append(register["name"])
            gates[register["gate"]]["bits"] += register["width"]
    return registers, gates


def classify(gates):
    unknown = sorted(path for path in gates if pattern(path) not in GATE_CLASSES)
    if unknown:
        raise CannotRun(f"clock gates without a class: {', '.join(unknown)}")
    for path, gate in gates.items():
        gate["class"], gate["reason"] = GATE_CLASSES[pattern(path)]
    return sorted(path for path, gate in gates.items() if gate["class"] == "open")


def generate(args):
    wrapper = " ".join(Path(need(args.gate_wrapper)).read_text().split())
    wrapper = re.sub(r"\(\s", "(", re.sub(r"\s\)", ")", wrapper))
    if GATE_INSTANCE.replace("( ", "(").replace(" )", ")") not in wrapper:
        raise CannotRun(f"{args.gate_wrapper} no longer holds the cell that the open copy's gate wraps")
    registers, gates = elaborate(args.design, args.top)
    held = classify(gates)
    elsewhere = [path for path in held if gates[path]["domain"] != "core_clk"]
    if elsewhere:
        raise CannotRun(f"held-open gates off core_clk: {', '.join(elsewhere)}")
    unreset = [register["name"] for register in registers if register["gate"] in held and not register["reset"]]
    if unreset:
        raise CannotRun(f"registers behind a held-open gate without reset: {', '.join(unreset)}")

    built = f"{args.harness}.{args.built}"
    opened = f"{args.harness}.{args.opened}"
    domains = sorted({register["clock"] for register in registers})
    lines = ["module srx_gate_compare;", "", "  timeunit 1ns;", "  timeprecision 1ps;", "", "  // power gates of the copy"]
    lines += [f"  defparam {opened}.{path}.HELD_OPEN = 1'b1;" for path in held]
    lines += ["", "  int held = 0;", "  int held_built = 0;", "", "  initial begin"]
    lines += [f"    held += int'({opened}.{path}.HELD_OPEN);" for path in held]
    lines += [f"    held_built += int'({built}.{path}.HELD_OPEN);" for path in held]
    lines += ["  end", "",
              "  int differing = 0;", "  int reported = 0;", "  string first = \"none\";"]
    for domain in domains:
        lines.append(f"  longint {domain}_cycles = 0;")
    lines += ["", "  function automatic void differ(string name, string clock, longint cycle, string built_value, string open_value);",
              "    differing++;",
              "    if (first == \"none\") first = $sformatf(\"%s at %s cycle %0d\", name, clock, cycle);",
              "    if (reported < 40) begin",
              "      reported++;",
              "      $display(\"GATE_DIFF %s %s cycle %0d time %0.3f ns built %s open %s\", name, clock, cycle, $realtime, built_value, open_value);",
              "    end",
              "  endfunction", ""]
    lines.append(f"  longint closed [{max(len(held), 1)}];")
    lines.append("")
    lines.append("  initial foreach (closed[index]) closed[index] = 0;")
    lines.append("")
    lines.append(f"  always @(negedge {built}.core_clk) begin")
    for index, path in enumerate(held):
        lines.append(f"    if ({built}.{path}.enable === 1'b0 && {built}.{path}.test_enable === 1'b0) closed[{index}]++;")
    lines += ["  end", ""]
    for domain in domains:
        members = [register for register in registers if register["clock"] == domain]
        lines.append(f"  bit [{len(members) - 1}:0] {domain}_seen = '0;")
        lines.append("")
        lines.append(f"  always @(negedge {built}.{domain}) begin")
        lines.append(f"    {domain}_cycles++;")
        for index, register in enumerate(members):
            left = f"{built}.{register['name']}"
            right = f"{opened}.{register['name']}"
            lines.append(f"    if (!{domain}_seen[{index}] && {left} !== {right}) begin")
            lines.append(f"      {domain}_seen[{index}] = 1'b1;")
            lines.append(f"      differ(\"{register['name']}\", \"{domain}\", {domain}_cycles, $sformatf(\"%h\", {left}), $sformatf(\"%h\", {right}));")
            lines.append("    end")
        lines.append("  end")
        lines.append("")
    bits = sum(register["width"] for register in registers)
    summary = " ".join(f"{domain}_cycles %0d" for domain in domains)
    cycles = ", ".join(f"{domain}_cycles" for domain in domains)
    lines += ["  final begin"]
    lines += [f"    $display(\"GATE_CLOSED {path} %0d\", closed[{index}]);" for index, path in enumerate(held)]
    lines += [
              f"    $display(\"GATE_LOCKSTEP registers {len(registers)} bits {bits} {summary} held_open %0d built_held %0d differing %0d first %s\", {cycles}, held, held_built, differing, first);",
              "  end", "", "endmodule", ""]
    Path(args.compare).write_text("\n".join(lines))

    listing = {"registers": registers, "gates": gates, "held": held}
    Path(args.listing).write_text(json.dumps(listing, indent=1) + "\n")
    print(f"{len(registers)} registers ({bits} bits) in {len(gates)} clock gates' and free domains, {len(held)} gates held open")
    return 0


def judge(args):
    inputs = [args.listing] + [str(Path(args.logs) / f"{run}.log") for run in args.runs]
    try:
        generated = Path(args.listing).with_name("generate.txt")
        if not Path(args.listing).is_file() and generated.is_file():
            raise CannotRun(f"the register list was not made: {generated.read_text().splitlines()[1]}")
        listing = json.load(open(need(args.listing)))
        gates, held, registers = listing["gates"], listing["held"], listing["registers"]
        if not args.runs:
            raise CannotRun("no bench run listed")
        results = []
        for run in args.runs:
            log = Path(args.logs) / f"{run}.log"
            text = open(need(str(log))).read()
            status = int(open(need(f"{log}.exit")).read().strip())
            summary = re.search(r"^GATE_LOCKSTEP registers (\d+) bits (\d+) (.*?) held_open (\d+) built_held (\d+) differing (\d+) first (.*)$", text, re.M)
            if not summary:
                raise CannotRun(f"run {run} ended before its lockstep report ({log})")
            cycles = dict(re.findall(r"(\w+)_cycles (\d+)", summary.group(3)))
            closed = {path: int(count) for path, count in re.findall(r"^GATE_CLOSED (\S+) (\d+)$", text, re.M)}
            diffs = re.findall(r"^GATE_DIFF (\S+) (\S+) cycle (\d+) time (\S+ ns) built (\S+) open (\S+)$", text, re.M)
            results.append({"run": run, "status": status, "registers": int(summary.group(1)), "bits": int(summary.group(2)),
                            "cycles": {clock: int(count) for clock, count in cycles.items()}, "held": int(summary.group(4)),
                            "built_held": int(summary.group(5)), "differing": int(summary.group(6)),
                            "first": summary.group(7).strip(), "diffs": diffs, "closed": closed,
                            "ended": bool(re.search(r"^\d+ configuration beats accepted", text, re.M)),
                            "bench": re.findall(r"^BENCH FAIL (.*)$", text, re.M)})
    except CannotRun as reason:
        return cannot_run(args.out, TITLE, reason, inputs)

    open_gates = [path for path in sorted(gates) if gates[path]["class"] == "open"]
    kept_gates = [path for path in sorted(gates) if gates[path]["class"] != "open"]
    compared_bits = sum(register["width"] for register in registers)
    open_bits = sum(gates[path]["bits"] for path in open_gates)
    domains = sorted({clock for result in results for clock in result["cycles"]})
    totals = {clock: sum(result["cycles"].get(clock, 0) for result in results) for clock in domains}
    elapsed = time.time() - args.start if args.start else None

    free_bits = sum(register["width"] for register in registers if not register["gate"])
    figures = [f"{len(registers)} registers ({compared_bits} flip-flop bits, {free_bits} of them on a free clock) of {args.top} "
               "outside the partitions, compared at every falling edge of their clock",
               f"{len(open_gates)} clock gates held open in the copy, {open_bits} bits behind them; {len(kept_gates)} gates kept as built",
               f"{len(results)} bench runs, " + ", ".join(f"{totals[clock]} {clock} cycles" for clock in domains)]
    if elapsed is not None:
        figures.append(f"check time {elapsed:.0f} s (elaboration, two simulations side by side)")
    failed = False
    for result in results:
        problems = []
        if result["status"] != 0:
            problems.append(f"simulator exit {result['status']}")
        if not result["ended"]:
            problems.append("the bench ended before its stimulus did")
        if result["held"] != len(open_gates):
            problems.append(f"{result['held']} gates held open instead of {len(open_gates)}")
        if result["built_held"]:
            problems.append(f"{result['built_held']} gates of the design as built held open")
        if result["registers"] != len(registers):
            problems.append(f"{result['registers']} registers compared instead of {len(registers)}")
        if not result["cycles"].get("core_clk"):
            problems.append("no core cycle compared")
        if result["differing"]:
            problems.append(f"{result['differing']} registers differ, first {result['first']}")
        failed = failed or bool(problems)
        cycles = ", ".join(f"{count} {clock}" for clock, count in sorted(result["cycles"].items()))
        bench = f"bench failed {len(result['bench'])} times, first {result['bench'][0]}" if result["bench"] else "bench passed"
        figures.append(f"run {result['run']}: {cycles} cycles, " + ("; ".join(problems) if problems else "no difference") + f" ({bench})")
        for name, clock, cycle, moment, built_value, open_value in result["diffs"][:3]:
            figures.append(f"run {result['run']}: {name} differs at {clock} cycle {cycle} ({moment}), built {built_value}, open {open_value}")

    core_total = totals.get("core_clk", 0)
    for path in open_gates:
        closed = sum(result["closed"].get(path, 0) for result in results)
        if closed == 0:
            failed = True
        figures.append(f"{path} closed in {closed} of {core_total} core_clk cycles as built" + ("" if closed else ", so the runs never test it"))
    notes = [f"held open: {path} ({gates[path]['bits']} bits), {gates[path]['reason']}" for path in open_gates]
    kinds = {}
    for path in kept_gates:
        kinds.setdefault(pattern(path), []).append(path)
    notes += [f"as built: {kind} ({len(paths)} gates, {sum(gates[path]['bits'] for path in paths)} bits), {gates[paths[0]]['reason']}"
              for kind, paths in sorted(kinds.items())]
    notes.append("both copies start every register unknown; a register without reset is compared as unknown in both until its first write")
    notes.append("the bench's own verdict is reported, not judged: it runs past its errors so that both copies see the whole stimulus")
    notes.append("the copy is a second instance of the same RTL beside the bench's design, and its held-open gates tie the cell's enable high")
    limit = "no register of the copy with its power gates held open differs from the design as built, in any cycle of any run"
    return write(args.out, TITLE, figures, limit, not failed, inputs, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("generate")
    making.add_argument("--design", required=True, help="JSON of the elaborated top")
    making.add_argument("--top", default="srx_top")
    making.add_argument("--gate-wrapper", required=True, help="the RTL's clock gate wrapper")
    making.add_argument("--harness", default="srx_gate_lockstep")
    making.add_argument("--built", default="bench.dut")
    making.add_argument("--opened", default="open_copy")
    making.add_argument("--compare", required=True)
    making.add_argument("--listing", required=True)
    making.add_argument("--out", required=True, help="result file, written when the generation cannot run")
    judging = commands.add_parser("judge")
    judging.add_argument("--listing", required=True)
    judging.add_argument("--top", default="srx_top")
    judging.add_argument("--logs", required=True)
    judging.add_argument("--runs", nargs="*", default=[])
    judging.add_argument("--start", type=float, default=0.0, help="epoch seconds at the check's start")
    judging.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "generate":
        try:
            return generate(args)
        except CannotRun as reason:
            return cannot_run(args.out, TITLE, reason, [args.design, args.gate_wrapper])
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
