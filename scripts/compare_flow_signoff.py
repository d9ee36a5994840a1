#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
CHECKS = ("setup", "hold")

SLACK_LINE = re.compile(r"^(\w+)\s+(\w+)\s+(setup|hold)\s+worst\s+(-?[0-9.]+) ps.*?(?:\s+at (\S+))?$")
REFERENCE_LINE = re.compile(r"^(\w+)\s+(\w+)\s+reference\s+(\S+)")

# The final report lists endpoints within 100 ps of setup and 30 ps of hold. Those within 70 and 15 ps at sign-off
# are compared, so that an endpoint that the flow reads up to 30 or 15 ps better is still found in its list.
NEAR_PS = {"setup": 70.0, "hold": 15.0}


def read_flow(path):
    slack = {}
    references = {}
    with open(path) as file:
        for line in file:
            match = SLACK_LINE.match(line.strip())
            if match:
                mode, corner, check, value, endpoint = match.groups()
                slack[(mode, corner, check)] = (float(value), endpoint or "-")
                continue
            match = REFERENCE_LINE.match(line.strip())
            if match:
                mode, corner, pin = match.groups()
                references[(mode, corner)] = pin
    return slack, references


def signoff_endpoint(folder, mode, corner, check):
    report = folder / "timing" / mode / corner.upper() / f"{check}.rpt"
    if not report.exists():
        return "-"
    with open(report) as file:
        for line in file:
            if line.startswith("Endpoint:"):
                return line.split()[1]
    return "-"


def read_endpoints(path):
    slacks = {"setup": {}, "hold": {}}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            slacks[row["check"]][row["endpoint"]] = float(row["slack_ps"])
    return slacks


# Sign-off's own table of every endpoint's worst slack, in ns.
def signoff_endpoints(folder, mode, corner):
    slacks = {"setup": {}, "hold": {}}
    with open(folder / "timing" / mode / corner.upper() / "sta.tsv", newline="") as file:
        for row in csv.reader(file, delimiter="\t"):
            if row[0] == "slack" and len(row) >= 6:
                check = "setup" if row[1] == "max" else "hold"
                slacks[check][row[5]] = float(row[4]) * 1000.0
    return slacks


def signoff_references(folder, mode, corner):
    table = folder / "timing" / mode / corner.upper() / "sta.tsv"
    found = {}
    if not table.exists():
        return found
    with open(table, newline="") as file:
        for row in csv.reader(file, delimiter="\t"):
            if len(row) < 3 or row[1] not in ("set_input_delay", "set_output_delay") or "-reference_pin" not in row:
                continue
            side = "max" if "-max" in row else "min"
            pin = row[row.index("-reference_pin") + 1].removeprefix("pins:")
            found.setdefault(side, pin)
            if len(found) == 2:
                break
    return found


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold of the flow's final report beside sign-off's.")
    parser.add_argument("--flow", required=True, help="the final report, 6_final.slack.txt")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run that timed the same layout")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps; larger differences are marked")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    try:
        flow, flow_references = read_flow(arguments.flow)
        with open(folder / "report.json") as file:
            figures = json.load(file).get("figures", {})
    except (OSError, ValueError) as error:
        print(f"flow against sign-off: FAIL, {error}")
        return 1

    missing = []
    marked = 0
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'flow (ps)':>10} {'sign-off (ps)':>14} {'difference':>11}  "
          f"flow endpoint / sign-off endpoint")
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner.upper()}_ns"
                if (mode, corner, check) not in flow:
                    missing.append(f"flow {mode} {corner} {check}")
                if key not in figures:
                    missing.append(f"sign-off {key}")
                if (mode, corner, check) not in flow or key not in figures:
                    continue
                flow_slack, flow_endpoint = flow[(mode, corner, check)]
                signoff_slack = figures[key] * 1000.0
                difference = flow_slack - signoff_slack
                mark = "*" if abs(difference) > arguments.tolerance else " "
                marked += mark == "*"
                endpoint = signoff_endpoint(folder, mode, corner, check)
                print(f"{mode:<6} {corner.upper():<6} {check:<6} {flow_slack:10.1f} {signoff_slack:14.1f} "
                      f"{difference:+10.1f}{mark}  {flow_endpoint} / {endpoint}")

    print()
    print(f"{'mode':<6} {'corner':<6} port reference register, flow / sign-off (-max, -min)")
    for mode in MODES:
        for corner in CORNERS:
            theirs = signoff_references(folder, mode, corner)
            print(f"{mode:<6} {corner.upper():<6} {flow_references.get((mode, corner), '-')} / "
                  f"{theirs.get('max', '-')}, {theirs.get('min', '-')}")

    print()
    print(f"Endpoints within {NEAR_PS['setup']:g} ps of setup or {NEAR_PS['hold']:g} ps of hold at sign-off, "
          f"flow less sign-off (ps):")
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'count':>6} {'mean':>7} {'lowest':>8} {'highest':>8}  "
          f"endpoint of the highest")
    base = Path(arguments.flow).parent
    for mode in MODES:
        for corner in CORNERS:
            try:
                ours = read_endpoints(base / f"6_final.{mode}_{corner}.endpoints.tsv")
                theirs = signoff_endpoints(folder, mode, corner)
            except (OSError, KeyError, ValueError) as error:
                print(f"{mode:<6} {corner.upper():<6} not compared: {error}")
                continue
            for check, bound in NEAR_PS.items():
                near = [name for name, slack in theirs[check].items() if slack < bound]
                found = [name for name in near if name in ours[check]]
                if not found:
                    print(f"{mode:<6} {corner.upper():<6} {check:<6} {0:>6}")
                    continue
                differences = sorted((ours[check][name] - theirs[check][name], name) for name in found)
                mean = sum(difference for difference, _ in differences) / len(differences)
                beyond = len(near) - len(found)
                note = f", and {beyond} that the flow reads over {2 * bound:g} ps" if beyond else ""
                print(f"{mode:<6} {corner.upper():<6} {check:<6} {len(found):>6} {mean:+7.1f} {differences[0][0]:+8.1f} "
                      f"{differences[-1][0]:+8.1f}  {differences[-1][1]}{note}")

    print()
    if missing:
        for item in missing:
            print(f"  missing: {item}")
        print(f"flow against sign-off: FAIL, {len(missing)} figures missing")
        return 1
    print(f"flow against sign-off: {marked} of {len(MODES) * len(CORNERS) * len(CHECKS)} figures differ by more than "
          f"{arguments.tolerance:g} ps (*)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
