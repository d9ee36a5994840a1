#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
GROUPS = {
    "func": [("rf_*, sp_*", ["rf_*", "sp_*"]), ("axi_*", ["axi_*"]),
             ("cmd_*, reg_*, scan_*, rst_n", ["cmd_*", "reg_*", "scan_*", "rst_n"])],
    "shift": [("every port", ["*"])],
}
COLUMNS = [("input", "max"), ("input", "min"), ("output", "max"), ("output", "min")]
BEGIN = ".. port budgets: begin"
END = ".. port budgets: end"
DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) (.*)\[get_ports \{([^}]*)\}\]\s*$")
REFERENCE = re.compile(r"^#\s+(\S+)\s+early (-?[0-9.]+) ps\s+late (-?[0-9.]+) ps$")
MEAN = re.compile(r"mean clock arrival at the registers, (-?[0-9.]+) ps")


def group_of(mode, port):
    for label, patterns in GROUPS[mode]:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return label
    return None


def read_sdc(path, mode, edit=0.0):
    """Resolved delays by (group, kind, side), the reference register and the mean arrival."""
    delays = {}
    reference = None
    mean = None
    text = path.read_text().splitlines()
    edited = False
    for line in text:
        found = MEAN.search(line)
        if found:
            mean = float(found.group(1))
        found = REFERENCE.match(line)
        if found:
            reference = (found.group(1), float(found.group(2)), float(found.group(3)))
        found = DELAY.match(line)
        if not found:
            if line.startswith(("set_input_delay", "set_output_delay")):
                raise ValueError(f"{path}: cannot read: {line}")
            continue
        kind, value, options, ports = found.group(1), float(found.group(2)), found.group(3), found.group(4)
        if edit and not edited:
            value += edit
            edited = True
        side = "max" if re.search(r"-max\b", options) else "min" if re.search(r"-min\b", options) else None
        if side is None:
            raise ValueError(f"{path}: delay with neither -max nor -min: {line}")
        for port in ports.split():
            label = group_of(mode, port)
            if label is None:
                raise ValueError(f"{path}: port {port} is in no interface")
            delays.setdefault((label, kind, side), set()).add(round(value, 4))
    if reference is None or mean is None:
        raise ValueError(f"{path}: no reference register or mean arrival in its first lines")
    if not delays:
        raise ValueError(f"{path}: no port delay")
    return delays, reference, mean


def read_views(sdc_dir, design, edit=0.0):
    views = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(sdc_dir) / f"{design}_{mode}_{corner}.sdc"
            if not path.exists():
                raise FileNotFoundError(f"{path} is missing")
            # The edit, for the check's own test, shifts the first delay of functional mode at SS.
            views[(mode, corner)] = read_sdc(path, mode, edit if (mode, corner) == ("func", "SS") else 0.0)
    return views


def cell(values):
    if values is None:
        return "none"
    if len(values) != 1:
        return "several: " + " ".join(f"{value:.1f}" for value in sorted(values))
    return f"{next(iter(values)):.1f}"


def table(views, source):
    lines = [BEGIN, f".. Written by scripts/port_budgets.py from the hand-off SDCs of {source}; do not edit by hand.", ""]
    lines += [".. csv-table:: Port delays outside the block against ``clk``, as resolved in the hand-off SDCs (ps)",
              "   :header: mode, corner, ports, input max, input min, output max, output min", ""]
    for (mode, corner), (delays, _, _) in views.items():
        for label, _ in GROUPS[mode]:
            row = [mode, corner, f'"{label}"'] + [cell(delays.get((label, kind, side))) for kind, side in COLUMNS]
            lines.append("   " + ", ".join(row))
    lines += ["", ".. csv-table:: Reference register and clock arrivals (ps)",
              "   :header: mode, corner, mean arrival, reference register, early arrival, late arrival", ""]
    for (mode, corner), (_, reference, mean) in views.items():
        lines.append(f"   {mode}, {corner}, {mean:.1f}, ``{reference[0]}``, {reference[1]:.1f}, {reference[2]:.1f}")
    lines += ["", END]
    return lines


def read_doc(path):
    text = Path(path).read_text().splitlines()
    if BEGIN not in text or END not in text:
        raise ValueError(f"{path}: no port budget table between '{BEGIN}' and '{END}'")
    block = text[text.index(BEGIN):text.index(END) + 1]
    budgets, references = {}, {}
    for line in block:
        fields = [field.strip() for field in next(csv.reader([line.strip()], skipinitialspace=True), [])]
        if len(fields) == 7 and fields[0] in MODES:
            budgets[(fields[0], fields[1], fields[2])] = fields[3:]
        elif len(fields) == 6 and fields[0] in MODES:
            references[(fields[0], fields[1])] = fields[2:]
    return text, budgets, references


def check(views, doc):
    _, budgets, references = read_doc(doc)
    misses = []
    for (mode, corner), (delays, reference, mean) in views.items():
        for label, _ in GROUPS[mode]:
            key = (mode, corner, label)
            if key not in budgets:
                misses.append(f"{mode} {corner} {label}: no row in the notes")
                continue
            for (kind, side), written in zip(COLUMNS, budgets[key]):
                values = delays.get((label, kind, side))
                if values is None or len(values) != 1:
                    misses.append(f"{mode} {corner} {label} {kind} {side}: the SDC holds {cell(values)}")
                    continue
                value = next(iter(values))
                try:
                    agrees = abs(float(written) - value) <= 0.05 + 1e-6
                except ValueError:
                    agrees = False
                if not agrees:
                    misses.append(f"{mode} {corner} {label} {kind} {side}: notes {written}, SDC {value:.4f}")
        row = references.get((mode, corner))
        expected = [f"{mean:.1f}", f"``{reference[0]}``", f"{reference[1]:.1f}", f"{reference[2]:.1f}"]
        if row != expected:
            misses.append(f"{mode} {corner} reference: notes {row}, SDC {expected}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="port budget table of the hand-off SDCs, and its check against the notes")
    parser.add_argument("action", choices=["table", "check"])
    parser.add_argument("--doc", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", default="the final layout", help="the run named in the table's comment")
    parser.add_argument("--edit", type=float, default=0.0, help="add this many ps to one delay before checking")
    args = parser.parse_args()
    try:
        views = read_views(args.sdc_dir, args.design, args.edit)
        if args.action == "table":
            text = Path(args.doc).read_text().splitlines()
            if BEGIN not in text or END not in text:
                raise ValueError(f"{args.doc}: no '{BEGIN}' and '{END}' lines")
            text = text[:text.index(BEGIN)] + table(views, args.source) + text[text.index(END) + 1:]
            Path(args.doc).write_text("\n".join(text) + "\n")
            print(f"port budgets: table of {len(views)} mode and corner pairs written into {args.doc}")
            return 0
        misses = check(views, args.doc)
    except (OSError, ValueError) as error:
        print(f"port budgets: FAIL, {error}")
        return 1
    if misses:
        print(f"port budgets: FAIL, {len(misses)} figures disagree")
        for miss in misses:
            print(f"  {miss}")
        return 1
    print(f"port budgets: PASS, the notes and the hand-off SDCs agree on {len(views)} mode and corner pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
