#!/usr/bin/env python3
import argparse
import csv
import heapq
import json
import re
import shutil
import sys
from pathlib import Path

CHECKS = ["setup", "hold"]
RAILS = ["VDD", "VSS"]


def fail(message):
    print(f"view figures: FAIL, {message}")
    sys.exit(1)


def view_slack(path, check):
    if not path.exists():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        found = re.match(rf"^{check}\s+(-?[0-9.]+)\s", line)
        if found:
            return float(found.group(1))
    fail(f"{path} has no {check} line")


def ir_summary(path):
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    found = re.search(r"#+ IR report #+\n(.*?)\n#+\n", text, re.S)
    if not found:
        fail(f"{path} holds no IR report")
    block = found.group(1)
    drop = re.search(r"Worstcase IR drop:\s*([-0-9.e+]+) V", block)
    share = re.search(r"Percentage drop\s*:\s*([-0-9.e+]+) %", block)
    if not drop or not share:
        fail(f"{path}: the IR report has no worst drop")
    return block, float(drop.group(1)) * 1000, float(share.group(1))


def supply_volts(block):
    found = re.search(r"Supply voltage\s*:\s*([-0-9.e+]+) V", block)
    if not found:
        fail("the IR report has no supply voltage")
    return float(found.group(1))


def worst_points(path, supply, count=20):
    """The instances with the worst drop on a rail, from sign-off's voltage map."""
    if not path.exists():
        fail(f"{path} is missing")
    with path.open() as file:
        rows = list(csv.DictReader(file))
    if not rows:
        fail(f"{path} is empty")
    def drop(row):
        return abs(supply - float(row["Voltage"]))
    return heapq.nlargest(count, rows, key=drop), drop


def main():
    parser = argparse.ArgumentParser(description="sign-off figures beside the hand-off views' own")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--reports", required=True, help="the views' reports folder")
    parser.add_argument("--cases", nargs="+", required=True, help="MODE_CORNER pairs")
    parser.add_argument("--copy", required=True, help="folder for copies of sign-off's results")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    signoff = Path(args.signoff)
    reports = Path(args.reports)
    copy = Path(args.copy)

    report = signoff / "report.json"
    if not report.exists():
        fail(f"{report} is missing")
    result = json.loads(report.read_text())
    figures = result.get("figures", {})
    copy.mkdir(parents=True, exist_ok=True)
    shutil.copy(report, copy / "report.json")

    lines = [f"Sign-off figures of {signoff} (verdict: {result.get('verdict')}), beside the hand-off views' own.",
             "Timing of the views is read by the open timer in a fresh session on sign-off's parasitics",
             "(reports/timing_MODE_CORNER.txt). In shift mode the open timer leaves the registers behind clock gates",
             "unclocked, so its shift figures cover fewer paths than sign-off's. Macro paths are estimates.",
             "",
             f"{'mode':6} {'corner':6} {'check':6} {'sign-off (ps)':>14} {'views (ps)':>11} {'difference':>11}"]
    for case in args.cases:
        mode, corner = case.split("_")
        timing = copy / "timing" / mode / corner
        timing.mkdir(parents=True, exist_ok=True)
        source = signoff / "timing" / mode / corner
        copied = 0
        for name in ["setup.rpt", "hold.rpt", "max_slew.rpt", "max_capacitance.rpt", "max_fanout.rpt",
                     "min_pulse_width.rpt", "effective.sdc"]:
            if (source / name).exists():
                shutil.copy(source / name, timing / name)
                copied += 1
        if not copied:
            fail(f"{source} holds no report")
        for check in CHECKS:
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"report.json has no {key}")
            reference = figures[key] * 1000
            view = view_slack(reports / f"timing_{case}.txt", check)
            lines.append(f"{mode:6} {corner:6} {check:6} {reference:14.2f} {view:11.2f} {view - reference:+11.2f}")

    lines += ["", "Static drop at sign-off (sign-off's own analysis, activity from its workload run)"]
    for rail in RAILS:
        block, drop_mv, share = ir_summary(signoff / "ir" / f"{rail}.log")
        (copy / f"ir_{rail}.txt").write_text(block + "\n")
        points, drop = worst_points(signoff / "ir" / f"{rail}.voltage.csv", supply_volts(block))
        with (copy / f"ir_{rail}_worst.csv").open("w") as file:
            file.write("instance,x_um,y_um,drop_mv\n")
            for row in points:
                file.write(f"{row['Instance']},{row['X location']},{row['Y location']},{drop(row) * 1000:.2f}\n")
        lines.append(f"  {rail}: {drop_mv:.1f} mV, {share:.2f}% of 0.7 V")
    lines += ["", "Power at sign-off (mW)"]
    for key in ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "leakage_power_mw"]:
        if key not in figures:
            fail(f"report.json has no {key}")
        lines.append(f"  {key[:-3]:24} {figures[key]:8.1f}")
    lines += ["", f"view figures: PASS, sign-off's figures and results copied into {copy}"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
