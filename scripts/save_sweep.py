#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb"))
import gen_vectors  # noqa: E402
import run_bench  # noqa: E402

BENCH = os.path.join(ROOT, "build", "tb", "verilator", "obj", "Vrockfish_pce_tb")
WORK = os.path.join(ROOT, "build", "save_sweep")
OFFSET_STEP = 64
OFFSETS = 64
PITCHES = range(193, 257)

# Each run holds this many layouts, about 120,000 cycles, well inside the bench's watchdog of 300,000.
LAYOUTS_PER_RUN = 32

PHASE = re.compile(r"^cycle \d+: layout (\d+)\s*$")
FIGURE = re.compile(r"^FIGURE save_cycles (\d+)$")


def layouts(pitches):
    base = gen_vectors.WORKLOAD_BASE & ~0xFFF
    return [(base + OFFSET_STEP * offset, pitch) for pitch in pitches for offset in range(OFFSETS)]


# BENCH BUILD
# The bench is built again only when a source is newer than the binary.
def bench_binary(threads):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = design["files"] + design["bench"]["files"] + run_bench.macro_models()
    newest = max(os.path.getmtime(os.path.join(ROOT, path)) for path in sources)
    if not os.path.exists(BENCH) or os.path.getmtime(BENCH) < newest:
        print("save sweep: building the bench", flush=True)
        return run_bench.build(design, threads)
    return BENCH


# ONE RUN
# Writes the run's vectors with the model, runs the bench on them and returns each layout's save time.
def sweep_run(binary, work, family, index, chunk):
    name = f"{family}_{index:03d}"
    path = os.path.join(work, "tests", "cases", "vectors", f"{name}.hex")
    gen_vectors.save_sweep(family, chunk).write(path, "scripts/save_sweep.py")
    try:
        result = subprocess.run([binary, f"+test={name}", "+period_ns=0.937"], cwd=work, capture_output=True,
                                text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return index, {}, f"{name}: {error}"
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    figures = {}
    layout = None
    problem = ""
    for line in result.stdout.splitlines():
        phase = PHASE.match(line)
        figure = FIGURE.match(line)
        if phase:
            layout = int(phase.group(1))
        elif figure:
            if layout is None or layout in figures:
                problem = problem or f"{name}: a save figure without its layout"
            else:
                figures[layout] = int(figure.group(1))
        elif line.startswith("ERROR") and not problem:
            problem = f"{name}: {line}"
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    if not passed and not problem:
        problem = f"{name}: exit code {result.returncode}, last line {lines[-1] if lines else 'none'!r}"
    if passed and len(figures) != len(chunk):
        problem = f"{name}: {len(figures)} save figures for {len(chunk)} layouts"
    return family, {chunk[layout]: cycles for layout, cycles in figures.items() if layout < len(chunk)}, problem


# REPORT
def histogram(values, width):
    low = min(values)
    high = max(values)
    step = 1 if high - low < 12 else width
    counts = {}
    for value in values:
        start = value - (value - low) % step
        counts[start] = counts.get(start, 0) + 1
    most = max(counts.values())
    rows = []
    for start in sorted(counts):
        label = f"{start}" if step == 1 else f"{start} to {start + step - 1}"
        rows.append(f"  {label:>14s} {counts[start]:6d}  {'#' * max(1, round(40 * counts[start] / most))}")
    return rows


# The slowest layout, with the lowest PITCH and BASE among equals. Keys end in BASE and PITCH.
def slowest(results):
    return max(results.items(), key=lambda item: (item[1], -item[0][-1], -item[0][-2]))


def main():
    parser = argparse.ArgumentParser(description="Save each family of waves in every record layout and report the "
                                                 "slowest save.")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--binary", help="a bench binary built elsewhere, such as one of another revision's RTL")
    parser.add_argument("--family", nargs="+", choices=sorted(gen_vectors.SWEEP_FAMILIES),
                        default=list(gen_vectors.SWEEP_FAMILIES))
    parser.add_argument("--pitch", type=int, nargs="+", default=list(PITCHES), help="PITCH values (default 193 to 256)")
    parser.add_argument("--limit", type=int, default=gen_vectors.SAVE_CYCLES_LIMIT)
    parser.add_argument("--work", default=WORK)
    arguments = parser.parse_args()

    binary = os.path.abspath(arguments.binary) if arguments.binary else bench_binary(arguments.threads)
    if not os.path.exists(binary):
        print(f"save sweep: FAIL, no bench binary at {binary}")
        return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(os.path.join(work, "tests", "cases", "vectors"), exist_ok=True)
    for stale in os.listdir(os.path.join(work, "tests", "cases", "vectors")):
        os.remove(os.path.join(work, "tests", "cases", "vectors", stale))

    # RUNS
    families = list(dict.fromkeys(arguments.family))
    asked = layouts(arguments.pitch)
    chunks = [asked[start:start + LAYOUTS_PER_RUN] for start in range(0, len(asked), LAYOUTS_PER_RUN)]
    start = time.monotonic()
    results = {family: {} for family in families}
    problems = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = [pool.submit(sweep_run, binary, work, family, index, chunk)
                for index, chunk in enumerate(chunks) for family in families]
        for job in concurrent.futures.as_completed(jobs):
            try:
                family, figures, problem = job.result()
            except Exception as error:
                family, figures, problem = None, {}, f"a run raised {error!r}"
            if family is not None:
                results[family].update(figures)
            if problem:
                problems.append(problem)
    seconds = time.monotonic() - start

    with open(os.path.join(work, "save_sweep.tsv"), "w") as handle:
        handle.write("family\tbase\tpitch\tsave_cycles\n")
        for family in families:
            for (base, pitch), cycles in sorted(results[family].items(), key=lambda item: (item[0][1], item[0][0])):
                handle.write(f"{family}\t0x{base:012x}\t{pitch}\t{cycles}\n")

    # REPORT
    print(f"save sweep: {' and '.join(families)} waves, {len(asked)} layouts each ({OFFSETS} BASE offsets x "
          f"{len(arguments.pitch)} PITCH), in {len(families) * len(chunks)} runs on {arguments.threads} threads, "
          f"{seconds:.0f} s")
    failed = bool(problems)
    for problem in sorted(problems)[:10]:
        print(f"  {problem}")
    for family in families:
        figures = results[family]
        print(f"{family}: {len(figures)} of {len(asked)} layouts measured")
        if len(figures) != len(asked):
            failed = True
        if not figures:
            continue
        (base, pitch), cycles = slowest(figures)
        over = sum(1 for value in figures.values() if value > arguments.limit)
        print(f"  slowest {cycles} cycles, BASE 0x{base:012x}, PITCH {pitch}; fastest {min(figures.values())}; "
              f"{over} layouts over the limit of {arguments.limit}")
        print(f"  {'save cycles':>14s} {'layouts':>6s}")
        for row in histogram(list(figures.values()), 10):
            print(row)
        failed = failed or over > 0

    everything = {(family, base, pitch): cycles for family in families
                  for (base, pitch), cycles in results[family].items()}
    if everything:
        (family, base, pitch), cycles = slowest(everything)
        print(f"save time: {cycles} cycles ({family}, BASE 0x{base:012x}, PITCH {pitch})")
    print(f"save sweep: {'FAIL' if failed else 'PASS'}; every layout in {os.path.relpath(work, ROOT)}/save_sweep.tsv")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
