#!/usr/bin/env python3
import argparse
import csv
import re
import sys

PIN_TABLE_HEADER = ["pin", "direction", "interface", "edge", "layer", "x_um", "y_um", "width_um", "length_um"]
EDGES = {"n": "north", "s": "south", "e": "east", "w": "west"}
TOLERANCE_UM = 0.0005


class ParseError(Exception):
    pass


# LEF
def read_lef(path):
    macro = None
    pins = {}
    pin = None
    layer = None
    stack = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}"
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE") and not pin:
            continue
        if keyword == "UNITS":
            stack.append("UNITS")
        elif keyword == "MACRO":
            if macro:
                raise ParseError(f"{where}: a second macro, {words[1]}")
            macro = {"name": words[1], "size": None, "origin": (0.0, 0.0)}
            stack.append("MACRO")
        elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and stack == ["MACRO"]:
            continue
        elif keyword == "SIZE" and stack == ["MACRO"]:
            if len(words) != 4 or words[2] != "BY":
                raise ParseError(f"{where}: unparsed line: {raw.rstrip()}")
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and stack == ["MACRO"]:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN" and stack == ["MACRO"]:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            stack.append("PIN")
        elif keyword == "DIRECTION" and stack[-1:] == ["PIN"]:
            pin["direction"] = words[1]
        elif keyword == "USE" and stack[-1:] == ["PIN"]:
            pin["use"] = words[1]
        elif keyword == "SHAPE" and stack[-1:] == ["PIN"]:
            continue
        elif keyword == "PORT" and stack[-1:] == ["PIN"]:
            stack.append("PORT")
        elif keyword == "OBS" and stack == ["MACRO"]:
            stack.append("OBS")
        elif keyword == "LAYER" and stack[-1:] in (["PORT"], ["OBS"]):
            layer = words[1]
        elif keyword == "RECT" and stack[-1:] == ["PORT"]:
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise ParseError(f"{where}: unparsed line: {raw.rstrip()}")
            x1, y1, x2, y2 = (float(value) for value in values)
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "RECT" and stack[-1:] == ["OBS"]:
            continue
        elif keyword == "END":
            if len(words) == 2 and words[1] == "LIBRARY" and not stack:
                break
            if not stack:
                raise ParseError(f"{where}: END without an open statement")
            closed = stack.pop()
            if closed == "PORT":
                layer = None
            elif closed == "PIN":
                pin = None
        else:
            raise ParseError(f"{where}: unparsed line: {raw.rstrip()}")
    if not macro or not macro["size"]:
        raise ParseError(f"{path}: no macro with a size")
    return macro, pins


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
PIN_START = re.compile(r"^- (\S+) \+ NET \S+(.*)$")
PIN_LAYER = re.compile(r"^\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"^\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)( ;)?$")


def read_def(path):
    units = None
    die = None
    pins = {}
    section = None
    pin = None
    layers = []
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if section == "PINS":
            if line == "END PINS":
                section = None
                continue
            start = PIN_START.match(line)
            layer = PIN_LAYER.match(line)
            place = PIN_PLACE.match(line)
            if start:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[start.group(1)] = pin
                fields = start.group(2).split()
                for key, value in zip(fields, fields[1:]):
                    if key == "DIRECTION":
                        pin["direction"] = value
                    elif key == "USE":
                        pin["use"] = value
            elif line == "+ PORT" and pin is not None:
                layers = []
            elif layer and pin is not None:
                layers.append((layer.group(1), *(int(value) for value in layer.groups()[1:])))
            elif place and pin is not None:
                x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                if orientation not in ORIENTATIONS:
                    raise ParseError(f"{where}: unknown orientation {orientation}")
                turn = ORIENTATIONS[orientation]
                for name, x1, y1, x2, y2 in layers:
                    ax, ay = turn(x1, y1)
                    bx, by = turn(x2, y2)
                    pin["shapes"].append((name, (x + min(ax, bx)) / units, (y + min(ay, by)) / units,
                                          (x + max(ax, bx)) / units, (y + max(ay, by)) / units))
                layers = []
            elif line == ";" or line.startswith("+ SPECIAL") or line.startswith("+ DIRECTION") or line.startswith("+ USE"):
                continue
            else:
                raise ParseError(f"{where}: unparsed line in PINS: {raw.rstrip()}")
            continue
        if section:
            if line.startswith(f"END {section}"):
                section = None
            continue
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(points) != 4 or units is None:
                raise ParseError(f"{where}: unparsed die area: {raw.rstrip()}")
            die = tuple(value / units for value in points)
        elif words[0] == "PINS":
            section = "PINS"
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                          "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS",
                          "PINPROPERTIES", "STYLES"):
            section = words[0]
        elif words[0] in ("ROW", "TRACKS", "GCELLGRID"):
            continue
        elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "END") or words[0].startswith("#"):
            continue
        else:
            raise ParseError(f"{where}: unparsed line: {raw.rstrip()}")
    if die is None or not pins:
        raise ParseError(f"{path}: no die area or no pins")
    return die, pins


# PIN TABLE
def read_pin_table(path):
    rows = {}
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != PIN_TABLE_HEADER:
            raise ParseError(f"{path}: header is {header}, not {','.join(PIN_TABLE_HEADER)}")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) != len(PIN_TABLE_HEADER):
                raise ParseError(f"{path}:{number}: {len(row)} fields: {','.join(row)}")
            entry = dict(zip(PIN_TABLE_HEADER, (value.strip() for value in row)))
            try:
                for key in ("x_um", "y_um", "width_um", "length_um"):
                    entry[key] = float(entry[key])
            except ValueError:
                raise ParseError(f"{path}:{number}: unparsed number: {','.join(row)}")
            edge = entry["edge"].lower()
            entry["edge"] = EDGES.get(edge[:1], edge) if edge in EDGES or edge in EDGES.values() else None
            if entry["edge"] is None or not entry["interface"] or entry["pin"] in rows:
                raise ParseError(f"{path}:{number}: bad edge, empty interface or repeated pin: {','.join(row)}")
            rows[entry["pin"]] = entry
    return rows


# COMPARISON
def same(a, b):
    return abs(a - b) <= TOLERANCE_UM


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touching = [name for name, hit in (("west", same(x1, 0)), ("east", same(x2, width)),
                                        ("south", same(y1, 0)), ("north", same(y2, height))) if hit]
    return touching[0] if len(touching) == 1 else None


def compare(macro, lef_pins, die, def_pins, table):
    faults = []
    width, height = macro["size"]
    if not (same(die[0], 0) and same(die[1], 0)):
        faults.append(f"die area starts at ({die[0]}, {die[1]}), not at the origin")
    if not (same(die[2] - die[0], width) and same(die[3] - die[1], height)):
        faults.append(f"LEF size {width} x {height} um, DEF die {die[2] - die[0]} x {die[3] - die[1]} um")
    if macro["origin"] != (0.0, 0.0):
        faults.append(f"LEF origin is {macro['origin']}")

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF, not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, placed = lef_pins[name], def_pins[name]
        if lef["direction"] != placed["direction"]:
            faults.append(f"{name}: direction {lef['direction']} in the LEF, {placed['direction']} in the DEF")
        if lef["use"] != placed["use"]:
            faults.append(f"{name}: use {lef['use']} in the LEF, {placed['use']} in the DEF")
        lef_shapes = sorted(lef["shapes"])
        def_shapes = sorted(placed["shapes"])
        if len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and all(same(u, v) for u, v in zip(a[1:], b[1:])) for a, b in zip(lef_shapes, def_shapes)):
            faults.append(f"{name}: shapes {lef_shapes[:2]} in the LEF, {def_shapes[:2]} in the DEF")

    if table is None:
        return faults
    for name in sorted(set(table) - set(lef_pins)):
        faults.append(f"{name}: in the pin table, not in the LEF")
    for name in sorted(set(table) & set(lef_pins)):
        entry, lef = table[name], lef_pins[name]
        if entry["direction"].upper() != lef["direction"]:
            faults.append(f"{name}: direction {entry['direction']} in the pin table, {lef['direction']} in the LEF")
        shapes = [shape for shape in lef["shapes"] if same((shape[1] + shape[3]) / 2, entry["x_um"])
                  and same((shape[2] + shape[4]) / 2, entry["y_um"])]
        if not shapes:
            faults.append(f"{name}: no LEF shape centred at ({entry['x_um']}, {entry['y_um']}) um")
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        if layer != entry["layer"]:
            faults.append(f"{name}: layer {entry['layer']} in the pin table, {layer} in the LEF")
        edge = edge_of(shapes[0], width, height)
        if edge != entry["edge"]:
            faults.append(f"{name}: edge {entry['edge']} in the pin table, {edge} in the LEF")
        along, across = (x2 - x1, y2 - y1) if edge in ("north", "south") else (y2 - y1, x2 - x1)
        if not (same(along, entry["width_um"]) and same(across, entry["length_um"])):
            faults.append(f"{name}: {entry['width_um']} x {entry['length_um']} um in the pin table, "
                          f"{along:.4f} x {across:.4f} um in the LEF")
    missing = sorted(pin for pin, entry in lef_pins.items() if entry["use"] == "SIGNAL" and pin not in table)
    if missing:
        faults.append(f"{len(missing)} signal pins of the LEF are not in the pin table: {', '.join(missing[:3])} ...")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract LEF with the final DEF and the pin table.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", help="pin table (CSV)")
    arguments = parser.parse_args()

    try:
        macro, lef_pins = read_lef(arguments.lef)
        die, def_pins = read_def(arguments.def_path)
        table = read_pin_table(arguments.pins) if arguments.pins else None
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"check_lef: FAIL, {error}")
        return 1

    faults = compare(macro, lef_pins, die, def_pins, table)
    shapes = sum(len(pin["shapes"]) for pin in lef_pins.values())
    print(f"{macro['name']}: {macro['size'][0]} x {macro['size'][1]} um, {len(lef_pins)} pins with {shapes} shapes")
    print(f"pin table: {f'{len(table)} rows from {arguments.pins}' if table is not None else 'not given, not compared'}")
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    if faults:
        print(f"check_lef: FAIL, {len(faults)} mismatches")
        return 1
    print("check_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
