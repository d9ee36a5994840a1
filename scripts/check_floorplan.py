#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import os
import re
import sys

LANE_ORDER = ["0", "1", "2", "3", "C", "4", "5", "6", "7"]
SCAN_CHAINS = 16
FROZEN_UTILIZATION = 46.0    # scan netlist and macros over the core, once the outline is frozen
FROZEN_TOLERANCE = 1.0
REGION_DENSITY_CEILING = 70.0   # cells over the free area of a region at placement
CLOCK_PIN_WINDOW = 10.0      # um either side of the east edge's centre


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([^\s;]+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "supply_pins": collections.defaultdict(set),
              "supply_layers": set()}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and section is None:
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        if section == "COMPONENTS":
            name = words[1].replace("\\", "")
            placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = {
                "master": words[2],
                "status": placement.group(1) if placement else "UNPLACED",
                "x": int(placement.group(2)) if placement else None,
                "y": int(placement.group(3)) if placement else None,
                "orient": placement.group(4) if placement else None,
                "source": (re.search(r"\+ SOURCE (\w+)", statement) or [None, ""])[1],
            }
        elif section == "PINS":
            name = words[1]
            if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
                for layer in re.findall(r"\+ LAYER (\w+)", statement):
                    design["supply_pins"][name].add(layer)
                continue
            placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\w+)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(placement.group(2)) if placement else None,
                "y": int(placement.group(3)) if placement else None,
            }
        elif section == "NETS":
            name = words[1]
            pins = re.findall(r"\( (\S+) (\S+) \)", statement)
            design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        elif section == "SPECIALNETS":
            design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+) ", statement))
        elif section == "BLOCKAGES":
            numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
            if "PLACEMENT" in statement and len(numbers) >= 4:
                design["blockages"].append(numbers[-4:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.settings)
    config = dict(re.findall(r"^(\w+)\s*=\s*(\S+)", open(args.config).read(), re.M))
    lef = os.path.join(args.platform, "lef")
    sizes = read_lef_sizes([os.path.join(lef, name) for name in os.listdir(lef)
                            if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")])
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    components = design["components"]

    # OUTLINE
    if abs(die[2] - die[0] - float(config["DIE_WIDTH"])) > 0.01 or abs(die[3] - die[1] - float(config["DIE_HEIGHT"])) > 0.01:
        faults.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is not the configured outline")

    # MACROS
    macros = {name: item for name, item in components.items() if item["master"].startswith("fake")}
    staging = {}
    small = {}
    for name, item in macros.items():
        match = re.search(r"g_lane\[(\d)\]\.u_lane\.u_(save|restore)_ram\.u_macro$", name) or \
            re.search(r"u_check\.u_(save|restore)_ram\.u_macro$", name)
        if match and item["master"] == "fakeregfile_128x64":
            lane, role = (match.group(1), match.group(2)) if match.lastindex == 2 else ("C", match.group(1))
            staging[(lane, role)] = item
        elif re.search(r"u_reg\.u_(reloc_rf|reloc_sp|wave_state|barrier_state)\.u_macro$", name):
            small[name] = item
        else:
            faults.append(f"macro {name} has no place in the floorplan")
    if len(staging) != 18 or len(small) != 4:
        faults.append(f"found {len(staging)} of 18 staging macros and {len(small)} of 4 small macros")
        report(faults)
    for name, item in macros.items():
        if item["status"] not in ("FIXED", "FIRM"):
            faults.append(f"macro {name} is {item['status']}, not fixed")
    lane_span = {}
    previous_east = None
    for lane in LANE_ORDER:
        restore = staging[(lane, "restore")]
        save = staging[(lane, "save")]
        if restore["orient"] != "FN":
            faults.append(f"lane {lane} restore macro is {restore['orient']}, not mirrored (MY)")
        if save["orient"] != "N":
            faults.append(f"lane {lane} save macro is {save['orient']}, not R0")
        west = restore["x"] / dbu
        east = save["x"] / dbu + sizes["fakeregfile_128x64"][0]
        channel = save["x"] / dbu - west - sizes["fakeregfile_128x64"][0]
        if not 8.0 <= channel <= 12.0:
            faults.append(f"lane {lane} channel is {channel:.2f} um, not about 10 um")
        if restore["y"] != save["y"]:
            faults.append(f"lane {lane} macros are not level")
        if previous_east is not None and west < previous_east - 0.001:
            faults.append(f"lane {lane} is out of the west-to-east order {' '.join(LANE_ORDER)}")
        previous_east = east
        lane_span[lane] = (west, east)
    band_low = staging[("0", "restore")]["y"] / dbu
    band_high = band_low + sizes["fakeregfile_128x64"][1]
    north_band = die[3] - band_high
    south_band = band_low - die[1]
    if abs(north_band - south_band) > 2.0:
        faults.append(f"macro band off centre: north band {north_band:.1f} um, south band {south_band:.1f} um")
    lanes_east = lane_span["7"][1]
    for name, item in small.items():
        if item["x"] / dbu < lanes_east:
            faults.append(f"small macro {name} is not in the east block")

    # KEEP-OUTS
    halo = float(settings["macro_halo"])
    keepouts = []
    for name, item in macros.items():
        width, height = sizes[item["master"]]
        box = (item["x"] / dbu - halo, item["y"] / dbu - halo, item["x"] / dbu + width + halo, item["y"] / dbu + height + halo)
        keepouts.append((name, box))
        covered = any(abs(block[0] / dbu - box[0]) < 0.01 and abs(block[1] / dbu - box[1]) < 0.01
                      and abs(block[2] / dbu - box[2]) < 0.01 and abs(block[3] / dbu - box[3]) < 0.01
                      for block in design["blockages"])
        if not covered:
            faults.append(f"macro {name} has no placement blockage of {halo} um round it")
    cells = {name: item for name, item in components.items() if not item["master"].startswith("fake")}
    intruders = 0
    for name, item in cells.items():
        if item["x"] is None or item["source"] == "DIST":
            continue
        width, height = sizes[item["master"]]
        x0, y0 = item["x"] / dbu, item["y"] / dbu
        for macro, box in keepouts:
            if x0 < box[2] - 0.001 and x0 + width > box[0] + 0.001 and y0 < box[3] - 0.001 and y0 + height > box[1] + 0.001:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"cell {name} lies in the keep-out of {macro}")
    unplaced = [name for name, item in cells.items() if item["x"] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    # UTILIZATION
    # The scan netlist is what synthesis and the scan swap made: no taps (SOURCE DIST) and no cells of repair
    # and port buffering (SOURCE TIMING).
    margin = float(settings["core_margin"])
    core_width = int((die[2] - die[0] - 2 * margin) / float(settings["site_width"])) * float(settings["site_width"])
    core_height = int((die[3] - die[1] - 2 * margin) / float(settings["row_height"])) * float(settings["row_height"])
    core_area = core_width * core_height

    def area(item):
        return sizes[item["master"]][0] * sizes[item["master"]][1]

    placed_area = sum(area(item) for item in components.values())
    scan_area = sum(area(item) for item in components.values() if item["source"] not in ("DIST", "TIMING"))
    scan_utilization = 100 * scan_area / core_area
    frozen_width = scan_area / (FROZEN_UTILIZATION / 100) / core_height + 2 * margin
    print(f"utilization: scan netlist and macros {scan_utilization:.1f}%, placed with taps and repair "
          f"{100 * placed_area / core_area:.1f}%, of a {core_width:.2f} x {core_height:.2f} um core")
    print(f"utilization: {FROZEN_UTILIZATION:.0f}% at this height needs a die {frozen_width:.1f} um wide")
    if config.get("OUTLINE_FROZEN") == "yes" and abs(scan_utilization - FROZEN_UTILIZATION) > FROZEN_TOLERANCE:
        faults.append(f"frozen outline holds the scan netlist at {scan_utilization:.1f}%, not {FROZEN_UTILIZATION:.0f}%")
    west_edge = die[0] + margin
    regions = [("west block", west_edge, lane_span["0"][0])]
    regions += [(f"lane {lane}", lane_span[lane][0], lane_span[lane][1]) for lane in LANE_ORDER]
    regions += [("east block", lanes_east, west_edge + core_width)]
    for label, west, east in regions:
        free = (east - west) * core_height
        used = 0.0
        for item in components.values():
            if item["x"] is None:
                continue
            width, height = sizes[item["master"]]
            overlap = max(0.0, min(east, item["x"] / dbu + width) - max(west, item["x"] / dbu))
            if item["master"].startswith("fake"):
                free -= overlap * height
            else:
                used += overlap * height
        density = 100 * used / free
        print(f"density: {label} {density:.1f}%")
        if density > REGION_DENSITY_CEILING:
            faults.append(f"{label} is {density:.1f}% full, over {REGION_DENSITY_CEILING}%")

    # PINS
    pins = design["pins"]
    low_x, low_y, high_x, high_y = design["die"]

    def side(pin):
        if pin["x"] is None:
            return "unplaced"
        distances = {"west": pin["x"] - low_x, "east": high_x - pin["x"], "south": pin["y"] - low_y, "north": high_y - pin["y"]}
        return min(distances, key=distances.get)

    wanted_sides = [("axi_", "west", {"M4", "M6"}), ("rf_", "north", None), ("sp_", "south", None),
                    ("cmd_", "east", None), ("reg_", "east", None), ("scan_", "east", None), ("rst_n", "east", None)]
    for name, pin in pins.items():
        for prefix, wanted, layers in wanted_sides:
            if name.startswith(prefix):
                if side(pin) != wanted:
                    faults.append(f"pin {name} is on the {side(pin)} edge, not the {wanted}")
                elif layers and pin["layer"] not in layers:
                    faults.append(f"pin {name} is on {pin['layer']}, not {' or '.join(sorted(layers))}")
        match = re.match(r"(rf_rdata_data|rf_wreq_data|sp_rdata_data|sp_wreq_data)\[(\d+)\]$", name)
        if match:
            lane = str((int(match.group(2)) // 64) % 8)
            west, east = lane_span[lane]
            if not west <= pin["x"] / dbu <= east:
                faults.append(f"pin {name} is not over lane {lane}")
        elif re.match(r"(rf|sp)_(rreq|rdata|wreq)_(valid|ready|addr)", name):
            west, east = lane_span["C"]
            if not west <= pin["x"] / dbu <= east:
                faults.append(f"control pin {name} is not over lane C")
        if pin["layer"] is not None and int(pin["layer"][1:]) > int(settings["max_signal_layer"][1:]):
            faults.append(f"pin {name} is on {pin['layer']}, above the signal layers")
    clock = pins.get("clk")
    centre = (low_y + high_y) / 2 / dbu
    if clock is None or side(clock) != "east" or abs(clock["y"] / dbu - centre) > CLOCK_PIN_WINDOW:
        faults.append("clk is not at the centre of the east edge")
    elif clock["layer"] != "M6":
        faults.append(f"clk is on {clock['layer']}, not M6")

    # ROUTING LAYERS
    if settings.get("min_signal_layer") != "M2" or settings.get("max_signal_layer") != "M7":
        faults.append(f"signal layers {settings.get('min_signal_layer')} to {settings.get('max_signal_layer')}, not M2 to M7")
    for net in ("VDD", "VSS"):
        if design["supply_pins"].get(net, set()) != {"M8", "M9"}:
            faults.append(f"{net} pins are on {sorted(design['supply_pins'].get(net, set()))}, not M8 and M9")
    for layer in design["supply_layers"]:
        if layer.startswith("M") and int(layer[1:]) > 9:
            faults.append(f"supply wires on {layer}")

    # SCAN
    flops = {name for name, item in cells.items() if item["master"].startswith("SDFH")}
    plain = [name for name, item in cells.items() if re.match(r"(DFF|SDFL|DHL|DLL)", item["master"])]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    drivers = {}
    loads = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("QN", "Y", "Q", "L", "H", "GCLK") or re.match(r"rd", pin):
                drivers[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    port_net = {pin: net for net, connections in design["nets"].items() for inst, pin in connections if inst == "PIN"}

    # Repair also uses the strong clock inverters and the hold delay cells on the scan enable tree.
    BUFFERS = ("BUF", "HB")
    INVERTERS = ("INV", "CKINV")

    def through_buffers(net, wanted_pin):
        # Repair builds trees of buffers and inverter pairs; each load carries the parity of the inverters before it.
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"] if inst in components else ""
                if pin == wanted_pin and inst in flops:
                    found.append((inst, inverted))
                elif pin == "A" and master.startswith(BUFFERS + INVERTERS):
                    stack.append((net_of.get((inst, "Y")), inverted ^ master.startswith(INVERTERS)))
        return found

    chained = collections.Counter()
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        heads = through_buffers(start, "SI") if start else []
        if len(heads) != 1:
            faults.append(f"scan_in[{chain}] reaches {len(heads)} SI pins, not one")
            continue
        flop = heads[0][0]
        last = None
        length = 0
        while flop is not None and length <= len(flops):
            chained[flop] += 1
            length += 1
            last = flop
            following = through_buffers(net_of.get((flop, "QN")), "SI")
            if len(following) > 1:
                faults.append(f"chain {chain} forks after {flop}")
                break
            flop = following[0][0] if following else None
        reached = False
        stack = [net_of.get((last, "QN"))]
        seen = set()
        while stack and not reached:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    reached = True
                elif pin == "A" and inst in components and components[inst]["master"].startswith(BUFFERS + INVERTERS):
                    stack.append(net_of.get((inst, "Y")))
        if not reached:
            faults.append(f"chain {chain} does not end at scan_out[{chain}]")
        lengths.append(length)
    unchained = len(flops) - len(chained)
    if unchained:
        faults.append(f"{unchained} scan flops are in no chain")
    if any(count > 1 for count in chained.values()):
        faults.append("a scan flop is in two chains")
    if lengths:
        print(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops")
        if max(lengths) - min(lengths) > max(2, max(lengths) // 20):
            faults.append(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
    enables = through_buffers(port_net.get("scan_en"), "SE")
    if len({inst for inst, inverted in enables if not inverted}) != len(flops) or any(inverted for inst, inverted in enables):
        faults.append(f"scan_en reaches {len(enables)} of {len(flops)} scan flops, not all of them and all upright")
    fanout_limit = int(settings["scan_max_fanout"])
    tree = [port_net.get("scan_en")]
    seen = set()
    while tree:
        net = tree.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if len(loads.get(net, [])) > fanout_limit:
            faults.append(f"scan_en net {net} has {len(loads[net])} loads, over {fanout_limit}")
        for inst, pin in loads.get(net, []):
            if pin == "A" and inst in components and components[inst]["master"].startswith(("BUF", "INV")):
                tree.append(net_of.get((inst, "Y")))

    report(faults)


def report(faults):
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
