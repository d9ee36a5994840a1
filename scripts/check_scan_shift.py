#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

import gate_models

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(),]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
SCAN_FLOP = re.compile(r"SDFH\w+_ASAP7_75t_\w+")
BUFFER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_\w+")
INVERTER = re.compile(r"(CK)?INV\w+_ASAP7_75t_\w+")
ANY_FLOP = re.compile(r"(DFF|SDF)\w+_ASAP7_75t_\w+")

CLOCK_PERIOD_NS = 10          # shift mode
EXTRA_CYCLES = 128            # pattern bits that leave even the longest chain
ALTERNATING_BITS = 32
MARKER_BITS = 32


# NETLIST
def read_netlist(path):
    text = open(path).read()
    drivers = {}
    flops = []
    other_flops = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        if SCAN_FLOP.fullmatch(cell):
            flops.append(name)
            drivers[pins.get("QN")] = ("flop", name, pins.get("SI"))
        elif BUFFER.fullmatch(cell):
            drivers[pins.get("Y")] = ("buffer", name, pins.get("A"))
        elif INVERTER.fullmatch(cell):
            drivers[pins.get("Y")] = ("inverter", name, pins.get("A"))
        elif ANY_FLOP.fullmatch(cell):
            other_flops.append(name)
    for target, source in ASSIGN.findall(text):
        drivers[target] = ("buffer", f"assign {target}", source)
    drivers.pop(None, None)
    return drivers, flops, other_flops


def trace_chain(drivers, chain):
    # Walk back from scan_out, where every net has exactly one driver, so a fork on the way forward does not matter.
    net = f"scan_out[{chain}]"
    stages = 0
    inverters = 0
    members = set()
    while True:
        start = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if start:
            problem = None if int(start.group(1)) == chain else f"starts at {net}"
            break
        if net not in drivers:
            problem = f"net {net} is driven by no scan flop, buffer or inverter"
            break
        kind, name, source = drivers[net]
        if name in members:
            problem = f"loops at {name}"
            break
        members.add(name)
        if kind == "flop":
            stages += 1
        elif kind == "inverter":
            inverters += 1
        if source is None:
            problem = f"{name} has no input connected"
            break
        net = source
    return {"chain": chain, "length": stages, "inverters": inverters, "inversions": stages + inverters,
            "problem": problem, "members": members}


# PATTERN
def pattern_bits(chain, cycles):
    generator = random.Random(chain)
    bits = []
    for k in range(1, cycles + 1):
        if k <= ALTERNATING_BITS:
            bits.append((k + chain) % 2)
        elif k <= ALTERNATING_BITS + MARKER_BITS:
            bits.append(int(k == ALTERNATING_BITS + 1 + 2 * chain % MARKER_BITS))
        else:
            bits.append(generator.randint(0, 1))
    return "".join(str(bit) for bit in bits)


# TESTBENCH
TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic [{last_chain}:0] pattern [1:CYCLES];
  logic clk = 1'b0;
{declarations}

  {top} dut (
{connections}
  );

  always #{half_period} clk = !clk;

  initial begin
    $readmemb("{pattern_file}", pattern);
    scan_in = pattern[1];
    for (int n = 1; n <= CYCLES; n++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", n, scan_out);
      if (n < CYCLES) scan_in = pattern[n + 1];
    end
    $finish;
  end
endmodule
"""


def write_testbench(path, top, ports, cycles, chains, pattern_file):
    declarations = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name == "clk":
            continue
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
        elif name == "scan_en":
            declarations.append(f"  logic {name} = 1'b1;")
        else:
            declarations.append(f"  logic {vector}{name} = '0;")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    with open(path, "w") as out:
        out.write(TESTBENCH.format(cycles=cycles, last_chain=chains - 1, declarations="\n".join(declarations),
                                   top=top, connections=connections, half_period=CLOCK_PERIOD_NS // 2,
                                   pattern_file=pattern_file))


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    for stale in ("chains.json", "simulation.log", "simulation.log.exit", "report.txt"):
        if os.path.exists(os.path.join(args.work, stale)):
            os.remove(os.path.join(args.work, stale))
    if not os.path.exists(args.netlist):
        sys.exit(f"scan shift: no netlist {args.netlist}")

    drivers, flops, other_flops = read_netlist(args.netlist)
    ports = gate_models.ports_of(args.netlist, args.top)
    widths = {name: width for _, name, width in ports}
    chains = widths.get("scan_in")
    if not chains or widths.get("scan_out") != chains:
        sys.exit("scan shift: the netlist has no matching scan_in and scan_out buses")

    traces = [trace_chain(drivers, chain) for chain in range(chains)]
    on_chains = set().union(*(trace["members"] for trace in traces))
    loose = [name for name in flops if name not in on_chains] + other_flops
    longest = max(trace["length"] for trace in traces)
    cycles = longest + EXTRA_CYCLES

    # Each line of the pattern file is one shift cycle, chain 0 in the last column.
    patterns = [pattern_bits(chain, cycles) for chain in range(chains)]
    pattern_file = os.path.join(args.work, "pattern.mem")
    with open(pattern_file, "w") as out:
        for n in range(cycles):
            out.write("".join(patterns[chain][n] for chain in reversed(range(chains))) + "\n")

    testbench = os.path.join(args.work, "scan_shift_tb.sv")
    write_testbench(testbench, args.top, ports, cycles, chains, pattern_file)
    models = os.path.join(args.work, "cells.v")
    gate_models.write_models(gate_models.cells_in([args.netlist]), models)
    with open(os.path.join(args.work, "sources.f"), "w") as out:
        out.write("\n".join([models] + args.macro + [args.netlist, testbench]) + "\n")

    summary = {"netlist": args.netlist, "cycles": cycles, "scan_flops": len(flops),
               "loose_flops": sorted(loose)[:20], "loose_count": len(loose),
               "chains": [{key: value for key, value in trace.items() if key != "members"} for trace in traces]}
    with open(os.path.join(args.work, "chains.json"), "w") as out:
        json.dump(summary, out, indent=1)
    print(f"scan shift: {len(flops)} scan flops in {chains} chains of {min(t['length'] for t in traces)} "
          f"to {longest}, {cycles} shift cycles")


# JUDGE
def read_samples(log, chains):
    samples = {}
    for line in open(log, errors="replace"):
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+)\s*$", line)
        if match and len(match.group(2)) == chains:
            samples[int(match.group(1))] = match.group(2).lower()
    return samples


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def explain(observed, patterns, cycles):
    # Find which chain's pattern, after how many stages and with which polarity, the output really carries.
    for source, pattern in enumerate(patterns):
        for polarity, expected in (("even", pattern), ("odd", invert(pattern))):
            for delay in range(1, cycles - MARKER_BITS):
                if observed[delay - 1:] == expected[:cycles - delay + 1]:
                    return f"carries chain {source} after {delay} stages, {polarity} inversions"
    unknown = observed.count("x") + observed.count("z")
    return f"matches no shifted pattern ({unknown} of {cycles} samples unknown)"


def judge(args):
    summary = json.load(open(os.path.join(args.work, "chains.json")))
    chains = len(summary["chains"])
    cycles = summary["cycles"]
    log = os.path.join(args.work, "simulation.log")
    exit_file = log + ".exit"
    exit_code = open(exit_file).read().strip() if os.path.exists(exit_file) else "missing"
    samples = read_samples(log, chains) if os.path.exists(log) else {}
    patterns = [pattern_bits(chain, cycles) for chain in range(chains)]

    lines = [f"netlist {summary['netlist']}, {cycles} shift cycles at {CLOCK_PERIOD_NS} ns, scan_en high", "",
             f"{'chain':>5} {'length':>7} {'inverters':>9} {'inversions':>10} {'checked':>8} {'errors':>7}  result"]
    failed = 0
    for trace in summary["chains"]:
        chain = trace["chain"]
        column = chains - 1 - chain
        observed = "".join(samples[n][column] if n in samples else "x" for n in range(1, cycles + 1))
        length = trace["length"]
        expected = patterns[chain] if trace["inversions"] % 2 == 0 else invert(patterns[chain])
        checked = cycles - length + 1 if length else 0
        errors = sum(1 for n in range(length, cycles + 1) if length and observed[n - 1] != expected[n - length])
        notes = []
        if trace["problem"]:
            notes.append(trace["problem"])
        if len(samples) != cycles:
            notes.append(f"simulation gave {len(samples)} of {cycles} cycles")
        elif errors or not length:
            notes.append(explain(observed, patterns, cycles))
        result = "FAIL" if notes else "PASS"
        failed += bool(notes)
        lines.append(f"{chain:>5} {length:>7} {trace['inverters']:>9} {trace['inversions']:>10} {checked:>8} "
                     f"{errors:>7}  {result}{'  ' + '; '.join(notes) if notes else ''}")

    lines.append("")
    if summary["loose_count"]:
        failed += 1
        examples = ", ".join(summary["loose_flops"][:5])
        lines.append(f"{summary['loose_count']} flops are on no chain, among them {examples}")
    if exit_code != "0":
        failed += 1
        lines.append(f"the simulation ended with exit code {exit_code}; see {log}")
    lines.append(f"scan shift: {'FAIL' if failed else 'PASS'}, {summary['scan_flops']} scan flops in {chains} chains")

    report = "\n".join(lines) + "\n"
    open(os.path.join(args.work, "report.txt"), "w").write(report)
    print(report, end="")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--top", default="rockfish_pce")
    first.add_argument("--macro", action="append", default=[], help="model of a macro, once for each")
    first.add_argument("--work", required=True)
    second = steps.add_parser("judge")
    second.add_argument("--work", required=True)
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    main()
