#!/usr/bin/env python3
"""Prove a netlist equal to an RTL from reset with eqcheck, every output compared."""
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="file that lists the reference RTL sources")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--reset", required=True, help="input=level held during the reset")
    parser.add_argument("--reset-cycles", required=True, type=int)
    parser.add_argument("--constant", action="append", default=[], help="input=level held throughout")
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libraries = []
    for library in args.lib:
        copy = os.path.join(inputs, os.path.basename(library).removesuffix(".gz"))
        with open(copy, "wb") as out:
            subprocess.run(["gunzip", "-c", library] if library.endswith(".gz") else ["cat", library],
                           stdout=out, check=True)
        libraries.append(copy)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
    shutil.copy(os.path.realpath(args.netlist), os.path.join(inputs, "net.v"))

    sources = [line.strip() for line in open(args.rtl) if line.strip()]
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(work, "findings.txt"), "--threads", args.threads]
    for library in libraries:
        command += ["--lib", library]
    subprocess.run(command + sources, check=True)

    # Both designs power up alike in the registers that the prover pairs, and the x of the reference's
    # unreachable case defaults must then be free, never a don't-care.
    reset_input, reset_level = args.reset.split("=")
    constants = dict(item.split("=") for item in args.constant)
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as out:
        out.write("input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']\n")
        out.write(f"verilog_design1_top: '{args.top}'\n")
        out.write(f"verilog_design2_top: '{args.top}'\n")
        out.write("liberty_files: [" + ", ".join(f"'in/{os.path.basename(lib)}'" for lib in libraries) + "]\n")
        out.write("mode: reset\n")
        out.write(f"reset: {{{reset_input}: {reset_level}}}\n")
        out.write(f"reset_cycles: {args.reset_cycles}\n")
        out.write("unset_registers: coupled\n")
        out.write("golden_x: free\n")
        out.write("coarse_cells: true\n")
        out.write("clock: ['clk']\n")
        if constants:
            out.write("constants: {" + ", ".join(f"{name}: {level}" for name, level in constants.items()) + "}\n")
        out.write("hints: ['in/stages']\n")
        out.write(f"threads: {args.threads}\n")
        out.write(f"budget_wall_s: {args.wall}\n")
        out.write("report_json: report.json\n")
        out.write("trace_vcd: difference.vcd\n")
        out.write("log_file: eqcheck.log\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)

    report = {}
    if os.path.exists(os.path.join(work, "report.json")):
        report = json.load(open(os.path.join(work, "report.json")))
    seconds = report.get("resources", {}).get("wall_s", 0.0)
    detail = report.get("claim") or report.get("why") or "no report"
    print(f"equivalence from reset: eqcheck exit {result.returncode} in {seconds:.0f} s: {detail}")

    # A control must end in a difference found (exit 1). No answer, a refused job or a pass fails it.
    if args.expect == "different":
        if result.returncode == 1:
            print("equivalence from reset: the control differs, as it must")
            sys.exit(0)
        print("equivalence from reset: FAIL, the control was not seen to differ")
        sys.exit(1)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
