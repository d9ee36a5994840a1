#!/usr/bin/env python3
import argparse
import csv
import sys

# The timer keeps times as single-precision floats, which round a 10 ns shift clock's figures by about 0.5 fs.
TOLERANCE_PS = 0.005


def read_table(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no paths")
    return {(row["mode"], row["corner"], row["interface"], row["check"], int(row["rank"])): row for row in rows}


def main():
    parser = argparse.ArgumentParser(description="Compare port-path slack of a fresh session with the project SDC's.")
    parser.add_argument("--cases", nargs="+", required=True, help="MODE_CORNER")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    faults = []
    worst_router = 0.0
    for case in arguments.cases:
        try:
            project = read_table(f"{arguments.work}/project_{case}.tsv")
            fresh = read_table(f"{arguments.work}/fresh_{case}.tsv")
            router = read_table(f"{arguments.work}/router_{case}.tsv")
        except (OSError, ValueError, KeyError) as error:
            print(f"port slack: FAIL, {error}")
            return 1
        if set(project) != set(fresh) or set(project) != set(router):
            faults.append(f"{case}: the sessions list different paths")
            continue
        largest = 0.0
        for key in sorted(project):
            reference, timer, other = project[key], fresh[key], router[key]
            difference = float(timer["slack_ps"]) - float(reference["slack_ps"])
            largest = max(largest, abs(difference))
            if abs(difference) > TOLERANCE_PS or timer["endpoint"] != reference["endpoint"]:
                faults.append(f"{case} {key[2]} {key[3]} {key[4]}: {reference['slack_ps']} with the project SDC, "
                              f"{timer['slack_ps']} fresh, at {timer['endpoint']}")
            if other["endpoint"] == reference["endpoint"]:
                worst_router = max(worst_router, abs(float(other["slack_ps"]) - float(reference["slack_ps"])))
            if key[4] == 1:
                mode, corner, interface, check, _ = key
                lines.append(f"{mode:<6} {corner.upper():<3} {interface:<10} {check:<6} {float(reference['slack_ps']):10.3f} "
                             f"{float(timer['slack_ps']):10.3f} {float(other['slack_ps']):10.3f}  {reference['endpoint']}")
        lines.append(f"{'':<6} {'':<3} largest difference of the fresh session over {len(project)} paths: {largest:.4f} ps")

    with open(arguments.out, "w") as out:
        out.write("Port-path slack (ps) of the hand-off SDC in a fresh session against the project SDC\n")
        out.write("project: the final netlist and SPEF with the project SDC and the sign-off command's SDC procedures, read as sign-off reads them\n")
        out.write("fresh: a new session of the same timer with only the netlist, SPEF, Liberty and the hand-off SDC\n")
        out.write("router: the router reading the hand-off SDC the same way (not judged: its delay calculation differs)\n")
        out.write("Each row is the worst path through the interface's ports; the five worst of each are compared.\n")
        out.write("Paths that end at a macro pin rest on the macros' typical-only views and are estimates.\n\n")
        out.write(f"{'mode':<6} {'cor':<3} {'interface':<10} {'check':<6} {'project':>10} {'fresh':>10} {'router':>10}  endpoint\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"\nlargest router difference on a shared endpoint: {worst_router:.3f} ps\n")
        for fault in faults:
            out.write(f"  {fault}\n")
        out.write(f"port slack: {'FAIL' if faults else 'PASS'}, tolerance {TOLERANCE_PS} ps\n")
    for fault in faults[:20]:
        print(f"  {fault}")
    print(f"port slack: {'FAIL' if faults else 'PASS'} over {len(arguments.cases)} modes and corners; wrote {arguments.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
