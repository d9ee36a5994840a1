#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes, read_settings  # noqa: E402

HEADER = ["pin", "direction", "interface", "edge", "layer", "x_um", "y_um", "width_um", "length_um"]

# PIN LAYERS
# Layer and pitch in tracks of each group. The data pins take every other M3 track, which carries no supply
# strap, so every bank sees the same pattern. M4 and M6 on the west edge hold the 1,258 AXI pins between them.
DATA_LAYER = ("M3", 2)
WEST_LAYERS = [("M4", 2, 1), ("M6", 2, 0)]    # layer, pitch in tracks, first track
EAST_LAYER = ("M4", 3)
CENTRE_LAYER = "M6"
CLOCK_WIDTH = 288        # nm, from the layer's width table
CLOCK_LENGTH = 600       # nm
EAST_STACK = ["fakeram_32x46", "fakeram_32x46", "fakeram7_64x28", "fakeram7_64x28"]
EAST_GROUP_GAP = 8       # pitches between groups on the east edge
MACRO_CLEARANCE = 1000   # nm between an M4 pin and the east macros, which block M1 to M4


def nm(value):
    return int(round(float(value) * 1000))


def snap(value, grid):
    # As the floorplan's Tcl snap, which rounds halves away from zero.
    return int(math.floor(value / grid + 0.5)) * grid


def read_list(path, name):
    match = re.search(r"^\s*set\s+%s\s+\{([^}]*)\}" % name, open(path).read(), re.M)
    if not match:
        sys.exit(f"{path}: no list {name}")
    return match.group(1).split()


def read_ports(path, top):
    text = open(path).read()
    header = re.search(r"module\s+%s\b.*?\)\s*\(\s*(.*?)\);" % top, text, re.S)
    if not header:
        sys.exit(f"{path}: no port list of module {top}")
    ports = {}
    for line in header.group(1).splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if not line:
            continue
        match = re.match(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?$", line)
        if not match:
            sys.exit(f"{path}: cannot read port declaration '{line}'")
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 0
        ports[name] = (direction, width)
    return ports


def read_tracks(path):
    tracks = {}
    for line in open(path):
        match = re.match(r"\s*make_tracks\s+(\w+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
        if match and match.group(1) not in tracks:
            tracks[match.group(1)] = {"x": (nm(match.group(2)), nm(match.group(3))), "y": (nm(match.group(4)), nm(match.group(5)))}
    return tracks


def read_layer_rules(path):
    rules = {}
    layer = None
    lines = iter(open(path))
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
            rules[layer] = {}
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and len(words) >= 3 and words[0] in ("WIDTH", "AREA") and words[2] == ";":
            rules[layer][words[0].lower()] = float(words[1])
        elif layer and words[:1] == ["SPACINGTABLE"]:
            # Parallel run length 0: the last WIDTH row gives the spacing to a wide shape.
            table = ""
            for row in lines:
                table += row
                if ";" in row:
                    break
            rows = re.findall(r"WIDTH\s+(\S+)\s+(\S+)", table)
            if rows:
                rules[layer]["wide_spacing"] = float(rows[-1][1])
    return rules


def read_straps(path):
    straps = {}
    for line in open(path):
        if not re.match(r"\s*add_pdn_stripe\s+-grid\s+core\b", line) or "-followpins" in line:
            continue
        options = dict(re.findall(r"-(\w+)\s+(\S+)", line))
        straps[options["layer"]] = {key: nm(options[key]) for key in ("width", "spacing", "pitch", "offset")}
    return straps


class Floorplan:
    def __init__(self, args):
        settings = read_settings(args.settings)
        config = dict(re.findall(r"^(\w+)\s*=\s*(\S+)", open(args.config).read(), re.M))
        platform = args.platform
        self.width = nm(config["DIE_WIDTH"])
        self.height = nm(config["DIE_HEIGHT"])
        margin = nm(settings["core_margin"])
        site = nm(settings["site_width"])
        row = nm(settings["row_height"])
        self.core = (margin, margin,
                     margin + (self.width - 2 * margin) // site * site,
                     margin + (self.height - 2 * margin) // row * row)
        self.tracks = read_tracks(os.path.join(platform, "openRoad", "make_tracks.tcl"))
        self.rules = read_layer_rules(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
        self.straps = read_straps(args.pdn)
        sizes = read_lef_sizes([os.path.join(platform, "lef", master + ".lef") for master in set(EAST_STACK)])

        # LANES
        # As the macro placement: the first lane one west block from the core edge, the rest a lane pitch apart.
        pitch = nm(settings["lane_pitch"])
        lane_x = snap(margin + nm(settings["west_block"]), site)
        self.lane_centre = {}
        for lane in read_list(args.settings, "lane_order"):
            self.lane_centre[lane] = lane_x + pitch // 2
            lane_x = snap(lane_x + pitch, site)

        # EAST MACRO STACK
        gap = nm(settings["small_macro_gap"])
        heights = [nm(sizes[master][1]) for master in EAST_STACK]
        stack = sum(heights) + gap * len(heights)
        y = self.core[1] + (self.core[3] - self.core[1] - stack + gap) / 2
        bottom = snap(y, 48)
        for height in heights[:-1]:
            y += height + gap
        self.stack = (bottom, snap(y, 48) + heights[-1])

    def length(self, layer):
        # Shortest pin that meets the layer's minimum area, in whole 2 nm so that its centre stays on the grid.
        rule = self.rules[layer]
        return 2 * math.ceil(rule["area"] / rule["width"] * 500 - 1e-6)

    def width_of(self, layer):
        return nm(self.rules[layer]["width"])

    def track_positions(self, layer, axis, step, phase, low, high):
        offset, pitch = self.tracks[layer][axis]
        first = math.ceil((low - offset) / pitch)
        return [offset + n * pitch for n in range(first, (high - offset) // pitch + 1) if (n - phase) % step == 0]

    def clear_of_straps(self, layer, position, width):
        strap = self.straps.get(layer)
        if not strap:
            return True
        clearance = strap["width"] / 2 + nm(self.rules[layer]["wide_spacing"]) + width / 2
        start = self.core[1] + strap["offset"]
        for centre in range(start, self.core[3] + strap["pitch"], strap["pitch"]):
            for strap_centre in (centre, centre + strap["width"] + strap["spacing"]):
                if abs(position - strap_centre) < clearance:
                    return False
        return True


def bits(ports, name):
    width = ports[name][1]
    return [f"{name}[{bit}]" for bit in range(width)] if width else [name]


def row(pin, ports, interface, edge, layer, x, y, width, length):
    port = re.sub(r"\[\d+\]$", "", pin)
    return {"pin": pin, "direction": ports[port][0], "interface": interface, "edge": edge, "layer": layer,
            "x_um": f"{x / 1000:.3f}", "y_um": f"{y / 1000:.3f}", "width_um": f"{width / 1000:.3f}",
            "length_um": f"{length / 1000:.3f}"}


def centred_run(plan, layer, count, step, centre):
    offset, pitch = plan.tracks[layer]["x"]
    spacing = step * pitch
    first = centre - (count - 1) * spacing / 2
    first = offset + round((first - offset) / pitch) * pitch
    return [first + index * spacing for index in range(count)]


def bank_pins(plan, ports, prefix, edge):
    layer, step = DATA_LAYER
    width = plan.width_of(layer)
    length = plan.length(layer)
    y = plan.height - length / 2 if edge == "north" else length / 2
    rows = []

    # DATA
    # Bank k's columns run west to east through its words, bit 0 first, and each column brings its read bit
    # and then its write bit.
    words = 2 if prefix == "rf" else 1
    for lane, centre in plan.lane_centre.items():
        if not lane.isdigit():
            continue
        pins = []
        for word in [int(lane) + 8 * index for index in range(words)]:
            for bit in range(64):
                pins.append((f"{prefix}_rdata_data[{64 * word + bit}]", f"{prefix}_read"))
                pins.append((f"{prefix}_wreq_data[{64 * word + bit}]", f"{prefix}_write"))
        for (pin, interface), x in zip(pins, centred_run(plan, layer, len(pins), step, centre)):
            rows.append(row(pin, ports, interface, edge, layer, x, y, width, length))

    # CONTROL OVER THE CHECK LANE
    pins = []
    for port in ["rreq_valid", "rreq_ready", "rreq_addr", "rdata_valid", "rdata_ready", "wreq_valid", "wreq_ready",
                 "wreq_addr"]:
        pins += bits(ports, f"{prefix}_{port}")
    for pin, x in zip(pins, centred_run(plan, layer, len(pins), step, plan.lane_centre["C"])):
        rows.append(row(pin, ports, f"{prefix}_control", edge, layer, x, y, width, length))
    return rows


def west_pins(plan, ports):
    channels = {
        "axi_aw": ["awid", "awaddr", "awlen", "awsize", "awburst", "awlock", "awcache", "awprot", "awvalid", "awready"],
        "axi_w": ["wdata", "wstrb", "wlast", "wvalid", "wready"],
        "axi_b": ["bid", "bresp", "bvalid", "bready"],
        "axi_ar": ["arid", "araddr", "arlen", "arsize", "arburst", "arlock", "arcache", "arprot", "arvalid", "arready"],
        "axi_r": ["rid", "rdata", "rresp", "rlast", "rvalid", "rready"],
    }
    pins = [(pin, channel) for channel, fields in channels.items() for field in fields for pin in bits(ports, "axi_" + field)]

    # SLOTS
    # Every other M4 and M6 track inside the rows, less the M6 tracks under a supply strap, merged from north
    # to south. The pins spread evenly over the slots, so the spare slots fall among them.
    slots = []
    for layer, step, phase in WEST_LAYERS:
        width = plan.width_of(layer)
        for y in plan.track_positions(layer, "y", step, phase, plan.core[1], plan.core[3]):
            if plan.clear_of_straps(layer, y, width):
                slots.append((y, layer))
    slots.sort(reverse=True)
    if len(slots) < len(pins):
        sys.exit(f"west edge: {len(pins)} AXI pins for {len(slots)} slots")
    rows = []
    for index, (pin, channel) in enumerate(pins):
        y, layer = slots[(2 * index + 1) * len(slots) // (2 * len(pins))]
        length = plan.length(layer)
        rows.append(row(pin, ports, channel, "west", layer, length / 2, y, plan.width_of(layer), length))
    return rows


def east_pins(plan, ports):
    layer, step = EAST_LAYER
    width = plan.width_of(layer)
    length = plan.length(layer)
    x = plan.width - length / 2
    pitch = step * plan.tracks[layer]["y"][1]
    rows = []

    # CLOCK AND SCAN ENABLE
    # clk enters at the middle of the east edge on a wide M6 pin, over the small macros, which block only
    # M1 to M4, and on the nearest M6 track clear of the supply straps. scan_en, the other tree that reaches
    # every flop, enters on the first M6 track below it that keeps the wide-metal spacing.
    offset, track_pitch = plan.tracks[CENTRE_LAYER]["y"]
    middle = plan.height / 2
    tracks = range(int((middle - 3000 - offset) // track_pitch), int((middle + 3000 - offset) // track_pitch))
    clock_y = next(offset + n * track_pitch for n in sorted(tracks, key=lambda n: abs(offset + n * track_pitch - middle))
                   if plan.clear_of_straps(CENTRE_LAYER, offset + n * track_pitch, CLOCK_WIDTH))
    rows.append(row("clk", ports, "clock", "east", CENTRE_LAYER, plan.width - CLOCK_LENGTH / 2, clock_y, CLOCK_WIDTH,
                    CLOCK_LENGTH))
    enable_width = plan.width_of(CENTRE_LAYER)
    enable_length = plan.length(CENTRE_LAYER)
    clearance = CLOCK_WIDTH / 2 + nm(plan.rules[CENTRE_LAYER]["wide_spacing"]) + enable_width / 2
    enable_y = next(offset + n * track_pitch for n in sorted(tracks, reverse=True)
                    if offset + n * track_pitch <= clock_y - clearance
                    and plan.clear_of_straps(CENTRE_LAYER, offset + n * track_pitch, enable_width))
    rows.append(row("scan_en", ports, "scan", "east", CENTRE_LAYER, plan.width - enable_length / 2, enable_y,
                    enable_width, enable_length))

    # GROUPS
    # Commands north of the macro stack, reset, register port and scan south of it, each run centred in its
    # stretch of the edge. Scan pins go chain by chain, scan_in before scan_out.
    north = [("cmd_req", bits(ports, "cmd_req_valid") + bits(ports, "cmd_req_ready") + bits(ports, "cmd_req_data")),
             ("cmd_rsp", bits(ports, "cmd_rsp_valid") + bits(ports, "cmd_rsp_ready") + bits(ports, "cmd_rsp_data"))]
    scan = []
    for chain in range(ports["scan_in"][1]):
        scan += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    south = [("reset", bits(ports, "rst_n")),
             ("reg", [pin for port in ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
                      for pin in bits(ports, port)]),
             ("scan", scan)]
    stretches = [(north, plan.stack[1] + MACRO_CLEARANCE, plan.core[3]),
                 (south, plan.core[1], plan.stack[0] - MACRO_CLEARANCE)]
    offset, track_pitch = plan.tracks[layer]["y"]
    for groups, low, high in stretches:
        slots = sum(len(pins) for name, pins in groups) + EAST_GROUP_GAP * (len(groups) - 1)
        top = (low + high) / 2 + (slots - 1) * pitch / 2
        y = offset + math.floor((top - offset) / track_pitch) * track_pitch
        if y - (slots - 1) * pitch < low or y > high:
            sys.exit(f"east edge: {slots} slots do not fit between {low / 1000:.3f} and {high / 1000:.3f} um")
        for name, pins in groups:
            for pin in pins:
                rows.append(row(pin, ports, name, "east", layer, x, y, width, length))
                y -= pitch
            y -= EAST_GROUP_GAP * pitch
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = Floorplan(args)
    ports = read_ports(args.rtl, args.top)
    rows = bank_pins(plan, ports, "rf", "north") + bank_pins(plan, ports, "sp", "south") + west_pins(plan, ports) + \
        east_pins(plan, ports)

    # COVERAGE
    placed = [entry["pin"] for entry in rows]
    wanted = [pin for name in ports for pin in bits(ports, name)]
    missing = sorted(set(wanted) - set(placed))
    unknown = sorted(set(placed) - set(wanted))
    doubled = sorted(pin for pin, count in collections.Counter(placed).items() if count > 1)
    if missing or unknown or doubled:
        sys.exit(f"pin table: missing {missing[:5]}, unknown {unknown[:5]}, doubled {doubled[:5]}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=HEADER, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"pin table: {len(rows)} pins in {args.out}")


if __name__ == "__main__":
    main()
