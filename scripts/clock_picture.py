#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MACROS = ["fakeregfile_128x64", "fakeram7_64x28", "fakeram_32x46"]
COLOURS = {"trunk": "#d62728", "tap": "#1f77b4", "macro": "#c8c8c8"}


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name in MACROS:
            found = re.search(rf"MACRO {name}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    missing = [name for name in MACROS if name not in sizes]
    if missing:
        sys.exit(f"clock picture: no size for {missing}")
    return sizes


def segments(route):
    """Wire segments of a DEF net's routing, as ((x0, y0), (x1, y1)) pairs in database units."""
    found = []
    if "+ ROUTED" not in route:
        return found
    route = route[route.index("+ ROUTED") + len("+ ROUTED"):]
    for part in re.split(r"\bNEW\b", route):
        if "RECT" in part:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        found += list(zip(points, points[1:]))
    return found


def main():
    parser = argparse.ArgumentParser(description="SVG of the clock trunk and taps from the final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = macro_sizes(args.lef)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]

    scale = 4.0
    width = (die[2] - die[0]) / units * scale
    height = (die[3] - die[1]) / units * scale
    def x_of(x): return x / units * scale
    def y_of(y): return height - y / units * scale

    shapes = [f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="white" stroke="black"/>']
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)", components):
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            shapes.append(f'<rect x="{x_of(int(x)):.1f}" y="{y_of(int(y)) - h * scale:.1f}" width="{w * scale:.1f}" '
                          f'height="{h * scale:.1f}" style="fill:{COLOURS["macro"]}"/>')
    count = {"trunk": 0, "tap": 0}
    for block in re.split(r"\n\s*- ", nets):
        name = block.split()[0] if block.split() else ""
        kind = "trunk" if name.startswith("clock_trunk_") or name == "clk" else \
            "tap" if name.startswith(("clock_tap_", "clock_trim_")) else None
        if kind is None:
            continue
        for (x0, y0), (x1, y1) in segments(block):
            shapes.append(f'<line x1="{x_of(x0):.1f}" y1="{y_of(y0):.1f}" x2="{x_of(x1):.1f}" y2="{y_of(y1):.1f}" '
                          f'style="stroke:{COLOURS[kind]};stroke-width:{2.0 if kind == "trunk" else 1.0}"/>')
            count[kind] += 1
    for name, master, x, y in re.findall(r"- (clock_(?:trunk|tap|trim)_\S+) (\S+) .*?\+ PLACED \( (\d+) (\d+) \)", components):
        kind = "trunk" if name.startswith("clock_trunk_") else "tap"
        shapes.append(f'<circle cx="{x_of(int(x)):.1f}" cy="{y_of(int(y)):.1f}" r="3" style="fill:{COLOURS[kind]}"/>')
    if not count["trunk"] or not count["tap"]:
        sys.exit(f"clock picture: no routed trunk or tap wires found ({count})")
    legend = (f'<text x="4" y="{height + 14:.1f}" font-size="11" font-family="sans-serif">'
              f'red: clock trunk buffers and wires; blue: taps, their matching cells and their nets; grey: macros. '
              f'Written by scripts/clock_picture.py from {Path(args.def_file).name}.</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 20:.0f}">\n'
           + "\n".join(shapes) + "\n" + legend + "\n</svg>\n")
    Path(args.out).write_text(svg)
    print(f"clock picture: {count['trunk']} trunk and {count['tap']} tap wire segments drawn into {args.out}")


if __name__ == "__main__":
    main()
