#!/usr/bin/env python3
import argparse
import json
import os
import sys

import gate_models

BENCH = os.path.join("tb", "pce_counter_tb.sv")
TOP = "pce_counter_tb"


# SOURCES
# The bench and the macro models come from the same source tree as the RTL.
def prepare(args):
    design = json.load(open(args.design))
    tree = os.path.dirname(args.design)
    bench = os.path.join(tree, BENCH)
    macros = [os.path.join(tree, "rtl", "macros", f"{name}.sv") for name in design["macros"]]
    missing = [path for path in [bench] + macros + design["files"] if not os.path.exists(path)]
    if missing:
        sys.exit(f"counter saturation: missing {' '.join(missing)}")

    os.makedirs(args.work, exist_ok=True)
    for stale in ("simulation.log", "simulation.log.exit"):
        if os.path.exists(os.path.join(args.work, stale)):
            os.remove(os.path.join(args.work, stale))
    models = os.path.join(args.work, "cells.v")
    gate_models.write_models(gate_models.cells_in(design["files"]), models)
    with open(os.path.join(args.work, "sources.f"), "w") as out:
        out.write("\n".join([models] + macros + design["files"] + [bench]) + "\n")
    print(f"counter saturation: {design['top']} from {tree}")


# VERDICT
# The bench prints COUNTERS PASS as its last line only when every count it read was right.
def judge(args):
    log = os.path.join(args.work, "simulation.log")
    exit_file = log + ".exit"
    exit_code = open(exit_file).read().strip() if os.path.exists(exit_file) else "missing"
    lines = open(log, errors="replace").read().splitlines() if os.path.exists(log) else []
    for line in lines:
        if line.startswith(("ecc_", "counters:", "ERROR")):
            print(line)

    problems = []
    if exit_code != "0":
        problems.append(f"the simulation ended with exit code {exit_code}")
    ending = [line for line in lines if line.strip()]
    if not ending or ending[-1].strip() != "COUNTERS PASS":
        problems.append("the bench did not end with COUNTERS PASS")
    if problems:
        print(f"counter saturation: FAIL, {'; '.join(problems)}; see {log}")
        return 1
    print("counter saturation: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="ECC counter saturation through the register port.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--design", required=True, help="design.json of the source tree")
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
