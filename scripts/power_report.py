#!/usr/bin/env python3
import argparse
import csv
import re
import sys

GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)")
DROP = re.compile(r"^(VDD|VSS)\s+worst static drop ([0-9.]+) mV, ([0-9.]+)% of ([0-9.]+) V")
NET = re.compile(r"^Net\s*:\s*(\S+)")
TOTAL = re.compile(r"^Total power\s*:\s*([-0-9.e+]+) W")
COMPONENT = re.compile(r"^- (\S+) (\S+) ")


def main():
    parser = argparse.ArgumentParser(description="Power and static drop per rail, from the drop analysis.")
    parser.add_argument("--summary", required=True, help="the drop analysis' report")
    parser.add_argument("--log", required=True, help="its log, with the power table")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    groups = {}
    analysed = {}
    net = None
    for line in open(arguments.log):
        line = line.strip()
        if GROUP.match(line):
            name, *values = GROUP.match(line).groups()
            groups[name] = [1000 * float(value) for value in values]
        elif NET.match(line):
            net = NET.match(line).group(1)
        elif TOTAL.match(line) and net:
            analysed[net] = 1000 * float(TOTAL.match(line).group(1))
    drops = {}
    for line in open(arguments.summary):
        if DROP.match(line.strip()):
            name, millivolts, share, supply = DROP.match(line.strip()).groups()
            drops[name] = (float(millivolts), float(share), float(supply))
    missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro") if name not in groups]
    missing += [f"drop of {name}" for name in ("VDD", "VSS") if name not in drops or name not in analysed]
    if missing:
        print(f"power report: FAIL, not found in the analysis: {', '.join(missing)}")
        return 1

    masters = {}
    in_components = False
    for line in open(arguments.def_path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and COMPONENT.match(line.strip()):
            name, master = COMPONENT.match(line.strip()).groups()
            masters[name.replace("\\", "")] = master

    cells = sum(groups[name][3] for name in ("Sequential", "Combinational", "Clock"))
    supply = drops["VDD"][2]
    out = open(arguments.out, "w")
    out.write(f"Power and static IR drop at {arguments.corner}, {supply:.2f} V\n")
    out.write("Estimates: the drop analysis draws the specification's macro power in place of the macros' typical-only\n")
    out.write("views, so the macro power, the total, both rail currents and both drops are estimates. Cells switch at the\n")
    out.write("timer's default activity, not the workload's.\n\n")
    out.write("power (mW)                  internal  switching   leakage     total\n")
    for name in ("Sequential", "Combinational", "Clock"):
        out.write(f"{name:<26} {groups[name][0]:9.1f} {groups[name][1]:10.1f} {groups[name][2]:9.3f} {groups[name][3]:9.1f}\n")
    out.write(f"{'cells':<26} {'':9} {'':10} {'':9} {cells:9.2f}\n")
    out.write(f"{'macros, typical views':<26} {groups['Macro'][0]:9.2f} {groups['Macro'][1]:10.2f} {groups['Macro'][2]:9.3f} "
              f"{groups['Macro'][3]:9.2f}  not used\n")
    out.write(f"{'macros, as analysed':<26} {'':9} {'':10} {'':9} {analysed['VDD'] - cells:9.2f}  estimate\n")
    out.write(f"{'total, as analysed':<26} {'':9} {'':10} {'':9} {analysed['VDD']:9.2f}  estimate\n\n")
    out.write("rail  current (mA)  worst drop (mV)  share of supply\n")
    for name in ("VDD", "VSS"):
        millivolts, share, _ = drops[name]
        out.write(f"{name:<5} {analysed[name] / supply:12.1f}  {millivolts:15.2f}  {share:14.2f}%\n")

    for name in ("VDD", "VSS"):
        reference = supply if name == "VDD" else 0.0
        worst = {}
        with open(f"{arguments.summary}.{name}.csv", newline="") as file:
            for row in csv.DictReader(file):
                drop = abs(float(row["Voltage"]) - reference)
                instance = row["Instance"]
                if drop > worst.get(instance, (0.0,))[0]:
                    worst[instance] = (drop, float(row["X location"]), float(row["Y location"]))
        if not worst:
            print(f"power report: FAIL, no pin voltages of {name}")
            return 1
        ranked = sorted(worst.items(), key=lambda item: -item[1][0])[:arguments.worst]
        out.write(f"\n{arguments.worst} worst instances on {name}: drop (mV), x and y (um), master, instance\n")
        for instance, (drop, x, y) in ranked:
            out.write(f"  {1000 * drop:7.2f}  {x:8.2f} {y:7.2f}  {masters.get(instance, '?'):<24} {instance}\n")
    out.close()
    print(f"power report: {analysed['VDD']:.1f} mW analysed, drop VDD {drops['VDD'][1]:.2f}%, VSS {drops['VSS'][1]:.2f}%; "
          f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
