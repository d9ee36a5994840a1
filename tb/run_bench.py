#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "tb", "verilator")

# Kit cells have no RTL model in the repository, so the run writes a behavioural one for each clock gate it finds.
CLOCK_GATE_MODEL = """module {name} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def clock_gate_models(rtl_files, folder):
    names = set()
    for path in rtl_files:
        with open(os.path.join(ROOT, path)) as handle:
            names.update(re.findall(r"\b(ICGx\w+_ASAP7_75t_\w+)\b", handle.read()))
    paths = []
    os.makedirs(folder, exist_ok=True)
    for name in sorted(names):
        path = os.path.join(folder, f"{name}.sv")
        with open(path, "w") as handle:
            handle.write(CLOCK_GATE_MODEL.format(name=name))
        paths.append(path)
    return paths


def macro_models():
    with open(os.path.join(ROOT, "signoff", "rockfish_pce.toml"), "rb") as handle:
        config = tomllib.load(handle)
    return [path for macro in config.get("macro", []) for path in macro.get("model", [])]


def sources(design, folder):
    rtl = design["files"]
    return design["bench"]["files"] + rtl + macro_models() + clock_gate_models(rtl, folder)


def build(design, threads):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(threads),
               *[f"-D{define}" for define in bench.get("defines", [])],
               "--top-module", bench["top"], "-Mdir", os.path.join(BUILD, "obj")] + sources(design, BUILD)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(BUILD, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        raise SystemExit("the bench does not build; see build/tb/verilator/build.log")
    return os.path.join(BUILD, "obj", "V" + bench["top"])


# The simulator's own command compiles and runs one entry at once. It holds {sources}, a file that lists
# the sources, and {defines}, {top}, {timescale} and {plusargs}.
def simulator_command(template, design, folder):
    bench = design["bench"]
    listing = os.path.join(folder, "sources.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(sources(design, folder)) + "\n")
    defines = " ".join(f"-D{define}" for define in bench.get("defines", []))
    return lambda plusargs: shlex.split(template.format(sources=listing, defines=defines, top=bench["top"],
                                                        timescale=bench.get("timescale", "1ns/1ps"),
                                                        plusargs=plusargs))


def run(command, plusargs, period_ns, folder):
    name = plusargs.replace("+", "").replace(" ", ",")
    log_path = os.path.join(folder, f"{name}.log")
    start = time.monotonic()
    result = subprocess.run(command(plusargs) + [f"+period_ns={period_ns}"], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    seconds = time.monotonic() - start
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    passed = (result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
              and "BENCH FAIL" not in result.stdout)
    figures = [line for line in lines if line.startswith("FIGURE ") or line.startswith("restore rate")]
    first_error = next((line for line in lines if line.startswith("ERROR")), "")
    if not passed and not first_error:
        first_error = f"exit code {result.returncode}"
    return name, passed, seconds, figures, first_error


def main():
    parser = argparse.ArgumentParser(description="Build the bench and run its runs from design.json.")
    parser.add_argument("runs", nargs="*", help="plusargs entries to run, such as test=workload (default: all)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--command", help="simulator command for each entry instead of a Verilator build")
    parser.add_argument("--out", help="folder for the source list and logs of --command")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]
    folder = BUILD
    if arguments.command:
        folder = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "tb", "sim"))
        os.makedirs(folder, exist_ok=True)
        command = simulator_command(arguments.command, design, folder)
    else:
        binary = os.path.join(BUILD, "obj", "V" + design["bench"]["top"])
        if not arguments.no_build:
            binary = build(design, arguments.threads)
        command = lambda plusargs: [binary] + plusargs.split()

    entries = design["bench"]["plusargs"]
    if arguments.runs:
        entries = [entry for entry in entries if entry.replace("+", "").replace(" ", ",") in arguments.runs]
    failures = 0
    total = 0.0
    for entry in entries:
        name, passed, seconds, figures, first_error = run(command, entry, period_ns, folder)
        total += seconds
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {seconds:6.2f} s  {first_error}")
        for figure in figures:
            print(f"      {figure}")
    print(f"{len(entries) - failures} of {len(entries)} runs passed in {total:.1f} s; logs in {os.path.relpath(folder, ROOT)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
