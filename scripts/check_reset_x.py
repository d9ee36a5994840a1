#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import gate_models

RESET_CYCLES = 4              # the specification's minimum assertion of rst_n
SYNC_EDGES = 3                # rst_n is seen low by the units' own rst on this edge
CYCLES = 32
CONTROL = re.compile(r".*(valid|ready|ack)$|axi_wlast$")
# Once the chains are stitched, scan_out is the last flop of its chain, a data register without reset.
TEST = re.compile(r"scan_out")
HANDSHAKE = re.compile(r".*(valid|ready|ack)$")
REQUEST = re.compile(r".*(valid|ack)$")

TESTBENCH = """`timescale 1ns/1ps
module reset_x_tb;
  localparam int CYCLES = {cycles};
  localparam int RESET_CYCLES = {reset_cycles};
  localparam int SYNC_EDGES = {sync_edges};

  logic {clock} = 1'b0;
  logic {reset} = 1'b0;
{declarations}

  {top} dut (
{connections}
  );

  always #({period} / 2.0) {clock} = !{clock};

  // Assertions are held off until the units' own reset is high, because before that every register is unknown.
  initial begin
    $assertoff;
    for (int n = 1; n <= CYCLES; n++) begin
      @(negedge {clock});
{displays}
      if (n == SYNC_EDGES) $asserton;
      if (n == RESET_CYCLES) {reset} = 1'b1;
    end
    $finish;
  end
endmodule
"""


# TESTBENCH
def prepare(args):
    design = json.load(open(args.design))
    top = design["top"]
    clock = design["clocks"][0]["port"]
    reset = design["reset"]["port"]
    if design["reset"]["active"] != "low":
        sys.exit("reset check: expects an active-low reset")

    os.makedirs(args.work, exist_ok=True)
    for stale in ("simulation.log", "simulation.log.exit", "report.txt"):
        if os.path.exists(os.path.join(args.work, stale)):
            os.remove(os.path.join(args.work, stale))
    if args.netlist:
        if not os.path.exists(args.netlist):
            sys.exit(f"reset check: no netlist {args.netlist}")
        design_files = [args.netlist]
    else:
        design_files = design["files"]
    top_file = next((path for path in design_files if re.search(rf"^\s*module\s+{top}\b", open(path).read(), re.M)),
                    None)
    if not top_file:
        sys.exit(f"reset check: no module {top} in {' '.join(design_files)}")
    ports = gate_models.ports_of(top_file, top)

    declarations = []
    displays = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in (clock, reset):
            continue
        if direction == "input":
            declarations.append(f"  logic {vector}{name} = '0;")
        else:
            declarations.append(f"  wire {vector}{name};")
            displays.append(f'      $display("OUT %0d {name} %0d %0d", n, $countbits({name}, \'x, \'z), '
                            f"$countones({name}));")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)

    testbench = os.path.join(args.work, "reset_x_tb.sv")
    with open(testbench, "w") as out:
        out.write(TESTBENCH.format(cycles=CYCLES, reset_cycles=RESET_CYCLES, sync_edges=SYNC_EDGES, clock=clock,
                                   reset=reset, declarations="\n".join(declarations), top=top,
                                   connections=connections, period=design["clocks"][0]["period_ns"],
                                   displays="\n".join(displays)))
    models = os.path.join(args.work, "cells.v")
    gate_models.write_models(gate_models.cells_in(design_files), models)
    with open(os.path.join(args.work, "sources.f"), "w") as out:
        out.write("\n".join([models] + args.macro + design_files + [testbench]) + "\n")
    with open(os.path.join(args.work, "ports.json"), "w") as out:
        json.dump({"design": args.netlist or "RTL", "outputs": [name for direction, name, _ in ports
                                                                if direction == "output"]}, out)
    print(f"reset check: {top} from {args.netlist or 'the RTL'}, rst_n low for {RESET_CYCLES} cycles")


# JUDGE
def qualifier(name, outputs):
    # A payload is qualified by the valid or acknowledge of its own channel (axi_wdata by axi_wvalid,
    # reg_rdata by reg_ack), taken as the longest such name whose stem begins the payload's name.
    candidates = [other for other in outputs if REQUEST.fullmatch(other) and other != name
                  and name.startswith(re.sub(r"(valid|ack)$", "", other))]
    return max(candidates, key=len) if candidates else None


def read_pending(paths, key):
    for path in paths:
        if not os.path.exists(path):
            continue
        for line in open(path):
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1].strip() if len(words) > 1 else ""
    return None


def judge(args):
    outputs = json.load(open(os.path.join(args.work, "ports.json")))
    names = outputs["outputs"]
    log = os.path.join(args.work, "simulation.log")
    exit_file = log + ".exit"
    exit_code = open(exit_file).read().strip() if os.path.exists(exit_file) else "missing"
    samples = {}
    if os.path.exists(log):
        for line in open(log, errors="replace"):
            match = re.match(r"OUT (\d+) (\w+) (\d+) (\d+)\s*$", line)
            if match:
                samples[(int(match.group(1)), match.group(2))] = (int(match.group(3)), int(match.group(4)))

    def unknown(n, name):
        return samples.get((n, name), (1, 0))[0] > 0

    def high(n, name):
        return samples.get((n, name), (0, 0))[1] > 0

    # Sample n is taken after clock edge n. rst_n is low at edges 1 to RESET_CYCLES.
    entered = SYNC_EDGES + 1
    ended = RESET_CYCLES + SYNC_EDGES
    after = range(ended + 1, CYCLES + 1)
    lines = [f"{outputs['design']}: rst_n low at edges 1 to {RESET_CYCLES}, in reset after edges {entered} to "
             f"{ended}, {CYCLES} cycles", "",
             f"{'output':<16} {'kind':<8} {'known from':>10}  result"]
    failing = []
    for name in names:
        kind = "control" if CONTROL.fullmatch(name) else "test" if TEST.fullmatch(name) else "data"
        guard = qualifier(name, names) if kind == "data" else None
        problems = []
        notes = []
        if kind == "test":
            late = []
            if any(unknown(n, name) for n in after):
                notes.append("chain data while scan_en is low")
        elif kind == "control":
            late = [n for n in range(entered, CYCLES + 1) if unknown(n, name)]
        elif guard:
            late = [n for n in after if unknown(n, name) and (high(n, guard) or unknown(n, guard))]
            if not late and any(unknown(n, name) for n in after):
                notes.append(f"unknown while {guard} is low")
        else:
            late = [n for n in after if unknown(n, name)]
        if late:
            problems.append(f"unknown at cycle {late[0]}" + (f" and {len(late) - 1} more" if len(late) > 1 else ""))
        if HANDSHAKE.fullmatch(name):
            raised = [n for n in range(entered, ended + 1) if high(n, name)]
            if raised:
                problems.append(f"high in reset at cycle {raised[0]}")
        if REQUEST.fullmatch(name):
            raised = [n for n in after if high(n, name)]
            if raised:
                problems.append(f"raised with every input at 0, at cycle {raised[0]}")
        unknown_cycles = [n for n in range(1, CYCLES + 1) if unknown(n, name)]
        known_from = str(max(unknown_cycles) + 1) if unknown_cycles else "1"
        if int(known_from) > CYCLES:
            known_from = "never"
        if problems:
            failing.append(name)
        result = "FAIL  " + "; ".join(problems) if problems else "PASS" + ("  " + "; ".join(notes) if notes else "")
        lines.append(f"{name:<16} {kind:<8} {known_from:>10}  {result}")

    lines.append("")
    broken = []
    missing = sum(1 for n in range(1, CYCLES + 1) for name in names if (n, name) not in samples)
    if missing:
        broken.append(f"the simulation gave no value for {missing} samples")
    if exit_code != "0":
        broken.append(f"the simulation ended with exit code {exit_code}; see {log}")

    # A row of the pending list names the outputs that are known to fail; it must name exactly those.
    verdict = "FAIL" if failing or broken else "PASS"
    pending = read_pending(args.pending, args.key)
    if pending is not None:
        listed = {name for name in names if re.search(rf"\b{name}\b", pending)}
        if broken or not failing or set(failing) - listed:
            broken.append(f"the pending row {args.key} does not cover what fails" if failing else
                          f"the pending row {args.key} can go: nothing fails")
        elif listed - set(failing):
            broken.append(f"the pending row {args.key} names {', '.join(sorted(listed - set(failing)))}, which pass")
        else:
            verdict = "OPEN"
            lines.append(f"pending: {args.key} {pending}")
    lines += broken
    if broken:
        verdict = "FAIL"
    lines.append(f"reset check: {verdict}, {len(failing)} of {len(names)} outputs fail")

    report = "\n".join(lines) + "\n"
    open(os.path.join(args.work, "report.txt"), "w").write(report)
    print(report, end="")
    sys.exit(1 if verdict == "FAIL" else 0)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--design", default="design.json")
    first.add_argument("--netlist", help="a netlist in place of the RTL")
    first.add_argument("--macro", action="append", default=[], help="model of a macro, once for each")
    first.add_argument("--work", required=True)
    second = steps.add_parser("judge")
    second.add_argument("--work", required=True)
    second.add_argument("--pending", nargs="+", default=["signoff/pending", "tb/pending"],
                        help="the lists of open items, of which the project keeps one")
    second.add_argument("--key", default="check-reset", help="the row of the pending list that this check reads")
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    main()
