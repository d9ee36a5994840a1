#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL with eqcheck, in functional mode."""
import argparse
import os
import re
import shutil
import subprocess
import sys


def without_scan_outputs(text, port):
    # The RTL ties the scan outputs low and the netlist drives them from the chains, so they are
    # compared in neither design: the port goes and its bits stay as plain wires.
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]+\])\s*" + port + r"\s*;", r"wire \1 " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equivalence: no output {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="file that lists the RTL sources")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--threads", default="8")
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
    stages = os.path.join(inputs, "stages")
    shutil.copytree(os.path.realpath(args.stages), stages)

    sources = [line.strip() for line in open(args.rtl) if line.strip()]
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", os.path.join(work, "findings.txt"),
               "--remove-port", "scan_out", "--threads", args.threads]
    for library in libraries:
        command += ["--lib", library]
    for box in args.blackbox:
        command += ["--blackbox", box]
    subprocess.run(command + sources, check=True)

    netlist = os.path.join(inputs, "net.v")
    with open(os.path.realpath(args.netlist)) as source, open(netlist, "w") as out:
        out.write(without_scan_outputs(source.read(), "scan_out"))

    findings = open(os.path.join(work, "findings.txt")).read()
    unknowns = any(re.match(r"(x|undriven|full_case|parallel_case)\b", line) for line in findings.splitlines())
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as out:
        out.write("input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']\n")
        out.write(f"verilog_design1_top: '{args.top}'\n")
        out.write(f"verilog_design2_top: '{args.top}'\n")
        out.write("liberty_files: [" + ", ".join(f"'in/{os.path.basename(lib)}'" for lib in libraries) + "]\n")
        out.write("mode: replace\n")
        out.write(f"golden_x: {'dont_care' if unknowns else 'free'}\n")
        out.write("coarse_cells: true\n")
        out.write("clock: ['clk']\n")
        out.write("constants: {scan_en: 0}\n")
        out.write("hints: ['in/stages']\n")
        out.write(f"threads: {args.threads}\n")
        out.write(f"budget_wall_s: {args.wall}\n")
        out.write("report_json: report.json\n")
        out.write("log_file: eqcheck.log\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence: eqcheck exit {result.returncode} ({'equivalent' if result.returncode == 0 else 'not proved'})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
