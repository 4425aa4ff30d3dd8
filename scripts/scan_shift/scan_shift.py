#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

from netlist import Graph, NetlistError, pin_directions, read_netlist, trace_chain

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "scan_shift_tb.v")
MARGIN = 64
LEAD = 8
GAP = 3
PATTERN_BITS = 64

LEVELS = {
    "qru_part": {"chains": 4, "groups": [("clk", [0, 1, 2, 3])]},
    "qru_top": {"chains": 5, "groups": [("clk", [0, 1, 2, 3]), ("ring_clk", [4])]},
}


class CheckError(Exception):
    pass


def kit_files():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    reference = os.path.join(root, "ihp-sg13g2", "libs.ref")
    files = {
        "cells": os.path.join(reference, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "primitives": os.path.join(reference, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "sram": os.path.join(reference, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
        "sram_core": os.path.join(reference, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    }
    for path in files.values():
        if not os.path.isfile(path):
            raise CheckError(f"kit file missing: {path}")
    return files


# the scan and unknown-value checks are both kept on Icarus 13
def require_icarus():
    for tool in ("iverilog", "vvp"):
        try:
            result = subprocess.run([tool, "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=60)
        except FileNotFoundError:
            raise CheckError(f"{tool} not found")
        match = re.search(r"Icarus Verilog .*?version (\d+)\.", result.stdout)
        if not match or int(match.group(1)) < 13:
            found = result.stdout.splitlines()[0] if result.stdout else "no version"
            raise CheckError(f"{tool} must be Icarus Verilog 13 or later, found '{found}'")


# every flop output is given 100 ps, so that a flop clocked a few deltas late
# behind a clock gate or clock buffer cannot take its neighbour's new value
def delayed_cells(source, target):
    with open(source) as model:
        text = model.read()
    text = re.sub(r"\bbuf \(Q, int_fwire_IQ\);", "buf #(0.1) (Q, int_fwire_IQ);", text)
    text = re.sub(r"\bbuf \(Q_N, int_fwire_IQN\);", "buf #(0.1) (Q_N, int_fwire_IQN);", text)
    scan_flop = re.search(r"module sg13g2_sdfrbpq_1\b.*?endmodule", text, re.S)
    if not scan_flop or "#(0.1) (Q," not in scan_flop.group(0):
        raise CheckError(f"{source}: flop outputs not found, the cell models have changed")
    with open(target, "w") as model:
        model.write(text)


def reported_lengths(path, count):
    with open(path) as metrics:
        match = re.search(r"^\s*set\s+chain_lengths\s+\{([\d\s]*)\}", metrics.read(), re.M)
    if not match:
        raise CheckError(f"{path}: no chain_lengths")
    lengths = [int(word) for word in match.group(1).split()]
    if len(lengths) != count:
        raise CheckError(f"{path}: {len(lengths)} chain lengths, expected {count}")
    return lengths


def trace_level(args, directions):
    part_lengths = None
    part_faults = {}
    if args.level == "qru_top":
        part, _ = read_netlist(args.part_netlist, "qru_part")
        part_graph = Graph(part, directions)
        part_lengths = []
        for chain in range(LEVELS["qru_part"]["chains"]):
            trace = trace_chain(part_graph, chain)
            part_lengths.append(trace.length)
            part_faults[chain] = trace.faults + ([] if trace.complete else ["the partition chain is open"])
        directions = dict(directions, qru_part=part.directions)
    module, text = read_netlist(args.netlist, args.level)
    graph = Graph(module, directions)
    traces = []
    for chain in range(LEVELS[args.level]["chains"]):
        trace = trace_chain(graph, chain, part_lengths)
        trace.faults.extend(f"qru_part: {fault}" for fault in part_faults.get(chain, []))
        traces.append(trace)
    return module, text, traces


def pattern_of(chain):
    bits = [0, 0, 1, 1, 0, 1, 0, 1]
    state = ((0x5A ^ (chain * 0x1D)) & 0x7F) or 1
    while len(bits) < PATTERN_BITS:
        feedback = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | feedback) & 0x7F
        bits.append(state & 1)
    return bits


def build_streams(chains, traces, flop_count, width):
    traced = [traces[chain].length for chain in chains if traces[chain].complete]
    bound = (max(traced) if traced else flop_count) + MARGIN
    markers = {chain: LEAD + GAP * index for index, chain in enumerate(chains)}
    pattern_start = LEAD + GAP * len(chains) + GAP
    cycles = pattern_start + PATTERN_BITS + bound
    streams = {}
    for chain in chains:
        stream = [0] * cycles
        stream[markers[chain]] = 1
        for offset, bit in enumerate(pattern_of(chain)):
            stream[pattern_start + offset] = bit
        streams[chain] = stream
    lines = []
    for cycle in range(cycles):
        word = ["0"] * width
        for chain in chains:
            word[width - 1 - chain] = str(streams[chain][cycle])
        lines.append("".join(word))
    return streams, markers, cycles, "\n".join(lines) + "\n"


# the first 1 out is the marker and gives the length. Before it the chain
# unloads its power-up state, in which flops without a reset are X. From then
# on every bit must equal the input delayed by the length.
def judge(chain, stream, marker, values, expected):
    faults = []
    ones = [cycle for cycle, value in enumerate(values) if value == "1"]
    length = ones[0] - marker if ones else None
    if length is not None and length < 0:
        faults.append(f"a 1 came out {-length} cycles ahead of the marker")
        length = None
    settled = length if length is not None else (expected or 0)
    unknown = [cycle for cycle in range(settled, len(values)) if values[cycle] not in "01"]
    if unknown:
        faults.append(f"X or Z at scan_out[{chain}] in {len(unknown)} cycles from cycle {unknown[0]}")
    if length is None:
        if not ones:
            faults.append("marker never came out")
        return None, faults
    misses = [cycle for cycle in range(length, len(values)) if values[cycle] != str(stream[cycle - length])]
    if misses:
        faults.append(f"{len(misses)} bits differ from the input delayed by {length}, first at cycle {misses[0]}")
    return length, faults


def run(command, log_path, timeout, what):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{what}: {command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what}: timed out after {timeout} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = [line for line in log.read().splitlines() if "sorry: ifnone" not in line][-15:]
        raise CheckError(f"{what}: exit {result.returncode} (log {log_path})\n" + "\n".join(tail))


def check(args):
    started = time.time()
    kit = kit_files()
    require_icarus()
    os.makedirs(args.work, exist_ok=True)
    level = LEVELS[args.level]

    directions = pin_directions([kit["cells"], kit["sram"]])
    module, _, traces = trace_level(args, directions)
    reported = reported_lengths(args.metrics, level["chains"])
    traced_at = time.time()

    cells = os.path.join(args.work, "sg13g2_stdcell_delayed.v")
    delayed_cells(kit["cells"], cells)
    netlists = [args.netlist] + ([args.part_netlist] if args.level == "qru_top" else [])
    binary = os.path.join(args.work, f"{args.level}.vvp")
    defines = ["-DFUNCTIONAL"] + (["-DTOP_LEVEL"] if args.level == "qru_top" else [])
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", *defines, "-o", binary, TESTBENCH,
         cells, kit["primitives"], kit["sram"], kit["sram_core"], *netlists],
        os.path.join(args.work, f"{args.level}_compile.log"), args.timeout, "iverilog")
    compiled_at = time.time()

    flop_count = sum(1 for instance in module.instances.values() if "SCD" in instance.pins)
    if args.level == "qru_top":
        flop_count += sum(traces[chain].length for chain in range(4))
    measured = {}
    sim_faults = {}
    cycles_run = {}
    for clock, chains in level["groups"]:
        streams, markers, cycles, text = build_streams(chains, traces, flop_count, level["chains"])
        stimulus = os.path.join(args.work, f"{args.level}_{clock}.stim")
        observed_path = os.path.join(args.work, f"{args.level}_{clock}.out")
        with open(stimulus, "w") as handle:
            handle.write(text)
        if os.path.exists(observed_path):
            os.remove(observed_path)
        plusargs = [f"+stimulus={stimulus}", f"+output={observed_path}", f"+cycles={cycles}"]
        if clock == "ring_clk":
            plusargs.append("+ring")
        run(["vvp", "-n", binary, *plusargs], os.path.join(args.work, f"{args.level}_{clock}.log"),
            args.timeout, f"vvp {clock}")
        with open(observed_path) as handle:
            lines = handle.read().split()
        if len(lines) != cycles or any(not re.fullmatch(r"[01xzXZ]{%d}" % level["chains"], line) for line in lines):
            raise CheckError(f"{observed_path}: {len(lines)} lines, expected {cycles} of {level['chains']} bits")
        cycles_run[clock] = cycles
        for chain in chains:
            observed = [line[level["chains"] - 1 - chain].lower() for line in lines]
            measured[chain], sim_faults[chain] = judge(
                chain, streams[chain], markers[chain], observed,
                traces[chain].length if traces[chain].complete else None)
    simulated_at = time.time()

    results = {}
    clocks = {chain: clock for clock, chains in level["groups"] for chain in chains}
    for chain, trace in enumerate(traces):
        faults = list(trace.faults)
        if not trace.complete:
            faults.append("trace incomplete")
        faults.extend(sim_faults[chain])
        length = measured[chain]
        traced = trace.length if trace.complete else None
        if length is not None and traced is not None and length != traced:
            faults.append(f"simulated {length} but traced {traced}")
        if length is not None and length != reported[chain]:
            faults.append(f"simulated {length} but the flow reports {reported[chain]}")
        results[chain] = {"length": length, "traced": traced, "faults": faults,
                          "trace_faults": list(trace.faults), "sim_faults": sim_faults[chain]}
        shown = "none" if length is None else str(length)
        shown_trace = "open" if traced is None else str(traced)
        print(f"{args.level} chain {chain}  {clocks[chain]:<8}  length {shown:>5}  traced {shown_trace:>5}"
              f"  reported {reported[chain]:>5}  {'FAIL' if faults else 'PASS'}")
        for fault in faults:
            print(f"    {fault}")

    cycle_text = ", ".join(f"{cycles} cycles on {clock}" for clock, cycles in cycles_run.items())
    print(f"{args.level}: netlist {args.netlist}" + (f", partition {args.part_netlist}" if args.level == "qru_top" else ""))
    print(f"{args.level}: trace {traced_at - started:.0f} s, compile {compiled_at - traced_at:.0f} s, "
          f"shift {simulated_at - compiled_at:.0f} s ({cycle_text})")
    failed = sum(1 for result in results.values() if result["faults"])
    if failed:
        print(f"{args.level} scan shift FAIL: {failed} of {len(results)} chains failed")
    else:
        print(f"{args.level} scan shift PASS: {len(results)} chains")
    return results


def break_chain(args, output):
    kit = kit_files()
    directions = pin_directions([kit["cells"], kit["sram"]])
    module, text, traces = trace_level(args, directions)
    trace = traces[args.chain]
    if not trace.complete:
        raise CheckError(f"chain {args.chain} is already open, nothing to break")
    flops = [name for name in trace.flops if "/chain" not in name]
    if len(flops) < 3:
        raise CheckError(f"chain {args.chain} has too few own flops to break")
    victim = flops[len(flops) // 2]
    instance = module.instances[victim]
    statement = text[instance.start:instance.end]
    opened, count = re.subn(r"\.SCD\s*\((?:[^()]*)\)", ".SCD()", statement)
    if count != 1:
        raise CheckError(f"{victim}: SCD connection not found")
    with open(output, "w") as handle:
        handle.write(text[:instance.start] + opened + text[instance.end:])
    position = trace.flops.index(victim) + 1
    print(f"{args.level} chain {args.chain} opened at the scan input of {victim}, flop {position} of {trace.length}")
    return {chain: trace.length for chain, trace in enumerate(traces)}


# the check must fail on the opened chain for the open itself, in the trace and
# in the shift, and must still trace every other chain to its old length
def bad(args):
    os.makedirs(args.work, exist_ok=True)
    broken = os.path.join(args.work, f"{args.level}_opened.v")
    lengths = break_chain(args, broken)
    args.netlist = broken
    results = check(args)
    opened = results[args.chain]
    problems = []
    if not any(fault.startswith("open after") for fault in opened["trace_faults"]):
        problems.append(f"chain {args.chain} was not traced as open")
    if not opened["sim_faults"]:
        problems.append(f"chain {args.chain} shifted without a fault")
    for chain, result in results.items():
        if chain != args.chain and result["traced"] != lengths[chain]:
            problems.append(f"chain {chain} traced {result['traced']} instead of {lengths[chain]}")
    if problems:
        print(f"{args.level} scan-shift-bad FAIL: " + "; ".join(problems))
        return 1
    print(f"{args.level} scan-shift-bad PASS: the opened chain {args.chain} fails in the trace and in the shift")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan shift check of a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "bad"):
        command = commands.add_parser(name)
        command.add_argument("--level", choices=sorted(LEVELS), required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--part-netlist")
        command.add_argument("--metrics", required=True)
        command.add_argument("--work", required=True)
        command.add_argument("--timeout", type=int, default=1800)
        if name == "bad":
            command.add_argument("--chain", type=int, default=1)
    args = parser.parse_args()
    if args.level == "qru_top" and not args.part_netlist:
        parser.error("qru_top needs --part-netlist")
    try:
        for path in (args.netlist, args.part_netlist, args.metrics):
            if path is not None and not os.path.isfile(path):
                raise CheckError(f"missing input: {path}")
        if args.command == "bad":
            return bad(args)
        results = check(args)
        return 1 if any(result["faults"] for result in results.values()) else 0
    except (CheckError, NetlistError, OSError) as error:
        print(f"{args.level} scan shift FAIL: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
