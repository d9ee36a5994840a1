#!/usr/bin/env python3
import argparse
import json
import os
import sys

import gate_models

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
from rockfish_pce_model import InjectEvent, replay_restore_injections  # noqa: E402

BENCH = os.path.join("tb", "pce_err_inject_tb.sv")
TOP = "pce_err_inject_tb"


# SOURCES
# The bench is this tree's. The RTL and the macro models come from the tree of the design.json given, so the bench
# can run on another revision's RTL.
def prepare(args):
    design = json.load(open(args.design))
    tree = os.path.dirname(args.design)
    macros = [os.path.join(tree, "rtl", "macros", f"{name}.sv") for name in design["macros"]]
    files = [os.path.join(tree, path) for path in design["files"]]
    missing = [path for path in [BENCH] + macros + files if not os.path.exists(path)]
    if missing:
        sys.exit(f"err_inject: missing {' '.join(missing)}")

    os.makedirs(args.work, exist_ok=True)
    for stale in ("simulation.log", "simulation.log.exit"):
        if os.path.exists(os.path.join(args.work, stale)):
            os.remove(os.path.join(args.work, stale))
    models = os.path.join(args.work, "cells.v")
    gate_models.write_models(gate_models.cells_in(files), models)
    with open(os.path.join(args.work, "sources.f"), "w") as out:
        out.write("\n".join([models] + macros + files + [BENCH]) + "\n")
    print(f"err_inject: {design['top']} from {tree or '.'}")


# MODEL REPLAY
# The writes, beats and reads that the bench logged go through the reference model. Its double flips must be the
# flips seen in the restored lines, in order, its reads the values read, and its single and double flips the last
# counter values.
def replay(lines):
    events = []
    seen_flips = []
    seen_reads = []
    counters = None
    for line in lines:
        fields = line.split()
        if len(fields) < 2 or fields[0] != "inject":
            continue
        kind = fields[1]
        if kind == "write":
            events.append(InjectEvent(int(fields[2]), "write", int(fields[3], 16)))
        elif kind == "beat":
            events.append(InjectEvent(int(fields[2]), "beat", int(fields[3], 16), fields[4] == "1"))
        elif kind == "read":
            events.append(InjectEvent(int(fields[2]), "read"))
            seen_reads.append((int(fields[2]), int(fields[3], 16)))
        elif kind == "flip":
            seen_flips.append((int(fields[2], 16), int(fields[3]), int(fields[4], 16)))
        elif kind == "counters":
            counters = (int(fields[2]), int(fields[3]))

    flips, reads = replay_restore_injections(events)
    problems = []
    doubles = [(address, lane, mask) for _, address, lane, mask in flips if bin(mask).count("1") == 2]
    singles = len(flips) - len(doubles)
    for index, (expected, seen) in enumerate(zip(doubles, seen_flips)):
        if expected != seen:
            problems.append(f"flip {index}: the model gives beat {expected[0]:x} lane {expected[1]} mask "
                            f"{expected[2]:x}, the line shows beat {seen[0]:x} lane {seen[1]} mask {seen[2]:x}")
            break
    if len(doubles) != len(seen_flips):
        problems.append(f"the model gives {len(doubles)} double flips, the lines show {len(seen_flips)}")
    for expected, seen in zip(reads, seen_reads):
        if expected != seen:
            problems.append(f"read at cycle {seen[0]}: the model gives {expected[1]:08x}, the block {seen[1]:08x}")
            break
    if counters is None:
        problems.append("the bench printed no counter values")
    elif counters != (singles, len(doubles)):
        problems.append(f"the counters read {counters[0]} and {counters[1]}, the model gives {singles} and "
                        f"{len(doubles)}")
    print(f"err_inject: model replay of {len(events)} events, {singles} single and {len(doubles)} double flips, "
          f"{len(reads)} reads")
    return problems


# VERDICT
# The bench prints INJECT PASS as its last line only when every check of its own passed.
def judge(args):
    log = os.path.join(args.work, "simulation.log")
    exit_file = log + ".exit"
    exit_code = open(exit_file).read().strip() if os.path.exists(exit_file) else "missing"
    lines = open(log, errors="replace").read().splitlines() if os.path.exists(log) else []
    for line in lines:
        if line.startswith(("replace:", "around the take:", "back to back", "disarm:", "err_inject:", "ERROR")):
            print(line)

    problems = []
    if exit_code != "0":
        problems.append(f"the simulation ended with exit code {exit_code}")
    ending = [line for line in lines if line.strip()]
    if not ending or ending[-1].strip() != "INJECT PASS":
        problems.append("the bench did not end with INJECT PASS")
    else:
        problems += replay(lines)
    if problems:
        print(f"err_inject: FAIL, {'; '.join(problems)}; see {log}")
        return 1
    print("err_inject: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="ERR_INJECT re-arm and replace cases through the ports.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--design", required=True, help="design.json of the tree whose RTL runs")
    first.add_argument("--work", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
