#!/usr/bin/env python3
import argparse
import csv
import re
import sys

HEADER = ["pin", "direction", "interface", "edge", "layer", "x_um", "y_um", "width_um", "length_um"]
TOLERANCE = 0.002    # um on every position and size


def read_table(path):
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != HEADER:
            fail([f"{path}: header is {header}, not {','.join(HEADER)}"])
        rows = {}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                fail([f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}"])
            entry = dict(zip(HEADER, fields))
            try:
                for key in ("x_um", "y_um", "width_um", "length_um"):
                    entry[key] = float(entry[key])
            except ValueError:
                fail([f"{path}:{number}: cannot read '{','.join(fields)}'"])
            if entry["edge"] not in ("north", "south", "east", "west"):
                fail([f"{path}:{number}: unknown edge {entry['edge']}"])
            if entry["pin"] in rows:
                fail([f"{path}:{number}: pin {entry['pin']} is listed twice"])
            rows[entry["pin"]] = entry
    if not rows:
        fail([f"{path}: no pins"])
    return rows


def read_def_pins(path):
    dbu = None
    die = None
    declared = None
    statements = []
    inside = False
    text = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
        elif words[0] == "PINS" and not inside:
            inside = True
            declared = int(words[1])
        elif inside and words[:2] == ["END", "PINS"]:
            break
        elif inside:
            text += " " + line.strip()
            if text.rstrip().endswith(";"):
                statements.append(text.strip())
                text = ""
    if dbu is None or die is None or declared is None:
        fail([f"{path}: no UNITS, DIEAREA or PINS section"])
    pins = {}
    for statement in statements:
        name = re.match(r"- (\S+)", statement)
        if not name:
            fail([f"{path}: cannot read pin statement '{statement[:80]}'"])
        if "+ SPECIAL" in statement:
            continue
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placement = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(shapes) != 1 or len(placement) != 1 or placement[0][2] != "N":
            fail([f"{path}: pin {name.group(1)} is not one shape placed upright: '{statement[:120]}'"])
        layer, left, bottom, right, top = shapes[0]
        x, y = int(placement[0][0]), int(placement[0][1])
        pins[name.group(1)] = {
            "layer": layer,
            "box": [(x + int(left)) / dbu, (y + int(bottom)) / dbu, (x + int(right)) / dbu, (y + int(top)) / dbu],
        }
    if len(statements) != declared:
        fail([f"{path}: PINS declares {declared} pins, {len(statements)} read"])
    return pins, [value / dbu for value in die]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    table = read_table(args.table)
    pins, die = read_def_pins(args.def_file)
    faults = []

    # EACH PIN
    for name, entry in table.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"pin {name} is missing")
            continue
        left, bottom, right, top = pin["box"]
        if entry["edge"] in ("north", "south"):
            width, length = right - left, top - bottom
        else:
            width, length = top - bottom, right - left
        touches = {"west": abs(left - die[0]), "east": abs(right - die[2]),
                   "south": abs(bottom - die[1]), "north": abs(top - die[3])}
        centre = ((left + right) / 2, (bottom + top) / 2)
        if touches[entry["edge"]] > TOLERANCE:
            faults.append(f"pin {name} is off the {entry['edge']} edge")
        if pin["layer"] != entry["layer"]:
            faults.append(f"pin {name} is on {pin['layer']}, not {entry['layer']}")
        if abs(centre[0] - entry["x_um"]) > TOLERANCE or abs(centre[1] - entry["y_um"]) > TOLERANCE:
            faults.append(f"pin {name} is at ({centre[0]:.3f}, {centre[1]:.3f}), not ({entry['x_um']:.3f}, {entry['y_um']:.3f})")
        if abs(width - entry["width_um"]) > TOLERANCE or abs(length - entry["length_um"]) > TOLERANCE:
            faults.append(f"pin {name} is {width:.3f} wide and {length:.3f} long, not {entry['width_um']:.3f} by "
                          f"{entry['length_um']:.3f}")
    for name in sorted(set(pins) - set(table)):
        faults.append(f"pin {name} is not in the pin table")

    # ORDER ALONG EACH EDGE
    # West to east on the north and south edges, north to south on the east and west edges.
    def along(edge, centre_x, centre_y):
        return centre_x if edge in ("north", "south") else -centre_y

    for edge in ("north", "south", "east", "west"):
        names = [name for name, entry in table.items() if entry["edge"] == edge]
        wanted = sorted(names, key=lambda name: along(edge, table[name]["x_um"], table[name]["y_um"]))
        found = sorted((name for name in names if name in pins),
                       key=lambda name: along(edge, (pins[name]["box"][0] + pins[name]["box"][2]) / 2,
                                              (pins[name]["box"][1] + pins[name]["box"][3]) / 2))
        wanted = [name for name in wanted if name in pins]
        for index, (expected, actual) in enumerate(zip(wanted, found)):
            if expected != actual:
                faults.append(f"{edge} edge out of order at place {index}: {actual} where the table has {expected}")
                break
        print(f"pins: {edge} edge {len(found)} of {len(names)} pins")

    if faults:
        fail(faults)
    print(f"pin check: PASS ({len(table)} pins of {args.table} in {args.def_file})")


def fail(faults):
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print(f"pin check: FAIL ({len(faults)} faults)")
    sys.exit(1)


if __name__ == "__main__":
    main()
