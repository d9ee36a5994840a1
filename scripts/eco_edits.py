#!/usr/bin/env python3
import argparse
import json
import re
import sys

from eco_cones import MASK, PATTERNS, Graph
from eco_netlist import Netlist, read_liberty_directions, register_base

PREFIX = "eco_"
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")

# A net is taken over from the database only where its value is 1 on at least this many of the patterns and 0 on
# as many, so that a nearly constant function is never mistaken for another.
SAFE_COUNT = 32

# Added registers on one new leaf buffer of the clock tree
LEAF_SHARE = 24

# Drives the added registers of one leaf net where the leaf net's driver is no buffer of the tree
CLOCK_BUFFER = "BUFx4_ASAP7_75t_L"

# The scan twin of each flop that synthesis gives: same size and threshold, SE and SI added, QN kept
SCAN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")


def odb_name(name):
    return name[1:] if name.startswith("\\") else name


def new_name(name):
    """A name for a new instance or net as the database keeps names read from escaped identifiers: with its
    brackets escaped, which sign-off's readers of the DEF expect."""
    return odb_name(name).replace("[", "\\[").replace("]", "\\]")


def read_def_places(path):
    """Lower-left corner of every placed component, in database units."""
    places = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(4)), int(match.group(5)))
    return places


def safe(value):
    ones = value.bit_count()
    return SAFE_COUNT <= ones <= PATTERNS - SAFE_COUNT


class Release:
    """The routed database's netlist, with its nets indexed by the function they carry."""

    def __init__(self, netlist, directions, functions, places):
        self.graph = Graph(netlist, directions, functions)
        self.netlist = netlist
        self.places = places
        self.by_base = {}
        for name, (cell, _) in netlist.instances.items():
            if self.graph.kind(cell) == "register":
                base = register_base(name)
                if base in self.by_base:
                    raise ValueError(f"two registers of the database share the name {base}")
                self.by_base[base] = name
        self.index = {}
        for net, (instance, pin) in self.graph.drivers.items():
            cell = netlist.instances[instance][0]
            if self.graph.kind(cell) not in ("logic", "register", "macro"):
                continue
            if self.clock_net(net):
                continue
            value = self.graph.value(net)
            if safe(value):
                self.index.setdefault(value, []).append(net)

    def clock_net(self, net):
        return any(pin in ("CLK", "clk") for _, pin in self.graph.loads.get(net, []))

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def best(self, nets):
        """Of nets with one function, the one whose driver is not a delay cell and which has the fewest loads."""
        def rank(net):
            cell = self.netlist.instances[self.graph.drivers[net][0]][0]
            return (cell.startswith("HB"), len(self.graph.loads.get(net, [])), net)
        return min(nets, key=rank)

    def clock_source(self, net):
        """The clock gate or port behind a clock net, through the tree's buffers, and the taps passed."""
        taps = []
        for _ in range(64):
            if net not in self.graph.drivers:
                return net, taps
            instance, _ = self.graph.drivers[net]
            cell, pins = self.netlist.instances[instance]
            name = odb_name(instance)
            if name.startswith("clock_tap_"):
                taps.append(name)
            if cell.startswith("ICG"):
                return re.sub(r"_region\d+$", "", name), taps
            if not CLOCK_CELL.match(cell) or "A" not in pins:
                return f"unknown:{name}", taps
            net = pins["A"]
        return "unknown", taps


class Patch:
    """Builds the patched function of each changed register from the database's own nets where they carry it,
    and from copies of the patched netlist's cells where none does."""

    def __init__(self, release, after, added_registers):
        self.release = release
        self.after = after
        self.added_registers = added_registers
        self.memo = {}
        self.cells = {}
        self.connections = []
        self.new_nets = set()
        self.ties = set()
        self.reused = set()
        self.faults = []
        existing = {odb_name(name) for name in release.netlist.instances} | {new_name(name) for name in release.netlist.instances}
        self.existing = existing
        for name, target in added_registers.items():
            net = after.netlist.instances[name][1].get("QN")
            if net is not None:
                self.memo[net] = PREFIX + new_name(net)
                self.new_nets.add(self.memo[net])

    def new_cell(self, name, cell):
        target = PREFIX + new_name(name)
        if target in self.existing:
            self.faults.append(f"{target} already stands in the database")
        self.cells[target] = cell
        return target

    def source(self, net):
        """The database net that carries the patched netlist's net, made if need be."""
        if net in self.memo:
            return self.memo[net]
        if net is None:
            self.faults.append("a cone pin is unconnected in the patched netlist")
            return None
        if net in ("1'b0", "1'b1"):
            self.ties.add(net)
            result = f"{PREFIX}tie_{'high' if net.endswith('1') else 'low'}"
            self.memo[net] = result
            return result
        driver = self.after.drivers.get(net)
        if driver is None:
            result = self.port_net(net)
        else:
            instance, pin = driver
            cell, pins = self.after.netlist.instances[instance]
            kind = self.after.kind(cell)
            if kind == "register":
                twin = self.release.by_base.get(register_base(instance))
                if twin is None:
                    self.faults.append(f"register {odb_name(instance)} has no twin in the database")
                    return None
                result = odb_name(self.release.pin_net(twin, pin))
            elif kind == "macro":
                if instance not in self.release.netlist.instances:
                    self.faults.append(f"macro {odb_name(instance)} is not in the database")
                    return None
                result = odb_name(self.release.pin_net(instance, pin))
            elif kind in ("logic", "tie"):
                result = self.logic_net(net, instance, pin, cell, pins)
            else:
                self.faults.append(f"the cone reaches {odb_name(instance)}/{pin} ({cell}), which this stage does not copy")
                return None
        self.memo[net] = result
        return result

    def port_net(self, net):
        loads = self.release.graph.loads.get(net, [])
        if len(loads) == 1 and self.release.netlist.instances[loads[0][0]][0].startswith("BUF"):
            return odb_name(self.release.pin_net(loads[0][0], "Y"))
        return odb_name(net)

    def logic_net(self, net, instance, pin, cell, pins):
        value = self.after.value(net)
        if safe(value) and value in self.release.index:
            found = odb_name(self.release.best(self.release.index[value]))
            self.reused.add(found)
            return found
        inverse = MASK & ~value
        if safe(inverse) and inverse in self.release.index:
            found = odb_name(self.release.best(self.release.index[inverse]))
            self.reused.add(found)
            target = self.new_cell(f"{instance}_inverse", "INVx1_ASAP7_75t_R")
            output = PREFIX + new_name(net)
            self.new_nets.add(output)
            self.connections.append([target, "A", found])
            self.connections.append([target, "Y", output])
            return output
        target = self.new_cell(instance, cell)
        output = PREFIX + new_name(net)
        self.new_nets.add(output)
        self.memo[net] = output
        for name, bit in sorted(pins.items()):
            if self.after.direction(cell, name) == "output":
                if bit == net:
                    self.connections.append([target, name, output])
                elif bit is not None:
                    extra = PREFIX + new_name(bit)
                    self.new_nets.add(extra)
                    self.memo[bit] = extra
                    self.connections.append([target, name, extra])
                continue
            self.connections.append([target, name, self.source(bit)])
        return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of the routed database")
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--after", required=True, help="patched netlist from synthesis")
    parser.add_argument("--cones", required=True, help="changed roots from the cone comparison")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    directions, functions = read_liberty_directions(arguments.lib)
    release = Release(Netlist(arguments.release), directions, functions, read_def_places(arguments.release_def))
    after = Graph(Netlist(arguments.after), directions, functions)
    with open(arguments.cones) as stream:
        cones = json.load(stream)

    faults = [f"the patch removes {' '.join(key)}, which this stage does not handle" for key in cones["removed_roots"]]
    added_registers = {}
    for name in cones["registers_added"]:
        added_registers[name] = new_name(name)
    patch = Patch(release, after, added_registers)
    for target in added_registers.values():
        if target in patch.existing:
            faults.append(f"{target} already stands in the database")

    # ROOTS
    # A changed register keeps its cell and place and takes the patched function at D. An added register is
    # made with its patched netlist's name and cell.
    after_registers = {register_base(inst): inst for inst, (cell, _) in after.netlist.instances.items()
                       if after.kind(cell) == "register"}
    reconnected = []
    released_nets = []
    for kind, name, pin in cones["changed_roots"]:
        if kind != "register":
            faults.append(f"changed {kind} {odb_name(name)} {pin} is not a register input, which this stage does not handle")
            continue
        instance = after_registers.get(name)
        if instance in added_registers:
            net = after.netlist.instances[instance][1][pin]
            patch.connections.append([added_registers[instance], pin, patch.source(net)])
            continue
        twin = release.by_base.get(name)
        if twin is None:
            faults.append(f"register {odb_name(name)} has no twin in the database")
            continue
        if instance is None:
            faults.append(f"register {odb_name(name)} is not in the patched netlist")
            continue
        net = after.netlist.instances[instance][1][pin]
        reconnected.append([odb_name(twin), pin, patch.source(net)])
        released_nets.append(release.pin_net(twin, pin))
    for instance, target in added_registers.items():
        cell, pins = after.netlist.instances[instance]
        scan = SCAN_FLOP.match(cell)
        if scan is None:
            faults.append(f"added register {target} is a {cell}, which has no scan twin")
            continue
        patch.cells[target] = f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
        patch.connections.append([target, "QN", patch.memo[pins["QN"]]])
    faults.extend(patch.faults)

    # CLOCKS OF ADDED REGISTERS
    # An added register hangs on the leaf net of the nearest database register with the same clock source below
    # a main tap, so that the trunk, the taps and their nets stay as they are.
    sources = {}
    for instance, (cell, pins) in release.netlist.instances.items():
        if release.graph.kind(cell) != "register":
            continue
        source, taps = release.clock_source(pins["CLK"])
        if any(not tap.startswith("clock_tap_main") for tap in taps) or odb_name(pins["CLK"]).startswith("clock_"):
            continue
        sources.setdefault(source, []).append(instance)

    # PLACES
    # Each new cell starts at the mean place of the cells it joins, repeated so that cells inside the cone settle
    # between their leaves. Detailed placement then legalizes them.
    def place_of(instance):
        return release.places.get(odb_name(instance))

    members = {}
    for target, pin, net in patch.connections + reconnected:
        if net is not None:
            members.setdefault(net, set()).add(target)
    fixed_of = {}
    for net in members:
        points = []
        if net not in patch.new_nets:
            verilog = net if net in release.graph.drivers else "\\" + net
            driver = release.graph.drivers.get(verilog)
            if driver and place_of(driver[0]):
                points.append(place_of(driver[0]))
        fixed_of[net] = points
    for target, pin, net in reconnected:
        if place_of(target):
            fixed_of.setdefault(net, []).append(place_of(target))
    new_cells = set(patch.cells)
    positions = {}

    def settle(pinned):
        for _ in range(40):
            for target in sorted(new_cells):
                if target in pinned:
                    positions[target] = pinned[target]
                    continue
                points = []
                for net, who in sorted(members.items()):
                    if target not in who:
                        continue
                    points.extend(fixed_of.get(net, []))
                    points.extend(positions[other] for other in sorted(who) if other != target and other in positions)
                if points:
                    positions[target] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    settle({})
    for target in new_cells:
        if target not in positions:
            faults.append(f"{target} joins no placed cell")

    # Each added register joins the leaf net of the nearest database register with its clock source, at most
    # LEAF_SHARE of them on one net.
    clock_choice = {}
    added_on = {}
    for instance, target in sorted(added_registers.items()):
        clock_net = after.netlist.instances[instance][1]["CLK"]
        if clock_net == "clk":
            source = "clk"
        else:
            driver = after.drivers.get(clock_net)
            source = odb_name(driver[0]) if driver else f"unknown:{clock_net}"
        candidates = sources.get(source, [])
        if not candidates or target not in positions:
            faults.append(f"no database register is clocked from {source} below a main tap, for {target}")
            continue
        x, y = positions[target]
        ranked = sorted(candidates, key=lambda inst: (place_of(inst)[0] - x) ** 2 + (place_of(inst)[1] - y) ** 2
                        if place_of(inst) else float("inf"))
        best = next((inst for inst in ranked if added_on.get(release.pin_net(inst, "CLK"), 0) < LEAF_SHARE), None)
        if best is None:
            faults.append(f"every leaf net near {target} already takes {LEAF_SHARE} added registers")
            continue
        net = release.pin_net(best, "CLK")
        added_on[net] = added_on.get(net, 0) + 1
        clock_choice[target] = [odb_name(net), odb_name(best)]

    # An added register stands beside the register whose leaf net it joins, and the cone's logic settles again
    # around it. The added registers of one leaf net get a leaf of their own: a twin of that net's leaf buffer,
    # the same size on the same input net, so that they arrive with their neighbours. No leaf net of the release
    # gains a pin; the net above it gains the twin's input. Where a clock gate drives the leaf net itself, a
    # buffer on the leaf net serves.
    settle({target: place_of(neighbour) for target, (net, neighbour) in clock_choice.items()})
    clock_buffers = []
    groups = {}
    for target, (net, neighbour) in sorted(clock_choice.items()):
        groups.setdefault(net, []).append(target)
    for index, (net, targets) in enumerate(sorted(groups.items())):
        name = f"{PREFIX}clock_buffer_{index}"
        output = f"{PREFIX}clock_net_{index}"
        points = [positions[target] for target in targets]
        place = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        verilog = net if net in release.graph.drivers else "\\" + net
        driver = release.graph.drivers.get(verilog)
        cell, pins = release.netlist.instances[driver[0]] if driver else (None, {})
        if cell and cell.startswith("BUF") and pins.get("A"):
            # The twin takes LVT where the leaf buffer is SLVT, so that the block's SLVT share does not grow.
            twin = re.sub(r"_SL$", "_L", cell)
            clock_buffers.append([name, odb_name(pins["A"]), twin, output, targets, place])
        else:
            clock_buffers.append([name, net, CLOCK_BUFFER, output, targets, place])

    # SCAN
    # Each added register joins the scan chain of the register beside it, just ahead of it: it takes that
    # register's scan input, and its own output becomes that register's scan input. Several added registers
    # beside one register follow each other in name order. SE joins the neighbour's scan enable net.
    scan_links = []
    scan_relinks = []
    before = {}
    for target, (net, neighbour) in sorted(clock_choice.items()):
        before.setdefault(neighbour, []).append(target)
    for neighbour, targets in sorted(before.items()):
        verilog = "\\" + neighbour if ("\\" + neighbour) in release.netlist.instances else neighbour
        cell, pins = release.netlist.instances[verilog]
        if not cell.startswith("SDFH") or pins.get("SI") is None or pins.get("SE") is None:
            faults.append(f"{neighbour} ({cell}) is on no scan chain, for {' '.join(targets)}")
            continue
        previous = odb_name(pins["SI"])
        for target in targets:
            instance = next(inst for inst, name in added_registers.items() if name == target)
            scan_links.append([target, "SI", previous])
            scan_links.append([target, "SE", odb_name(pins["SE"])])
            previous = patch.memo[after.netlist.instances[instance][1]["QN"]]
        scan_relinks.append([odb_name(neighbour), "SI", previous])

    # SWEEP
    # Logic left without loads once the roots have moved is taken out, back to registers, macros and ports.
    loads = {net: list(items) for net, items in release.graph.loads.items()}
    moved_pins = set()
    for target, pin, _ in reconnected:
        verilog = "\\" + target if ("\\" + target) in release.netlist.instances else target
        moved_pins.add((verilog, pin))
    for net in released_nets:
        loads[net] = [load for load in loads.get(net, []) if load not in moved_pins]
    kept = {"\\" + net for net in patch.reused} | set(patch.reused)
    ports = set()
    for port, (kind, width, low) in release.netlist.ports.items():
        ports.update([port] if width == 1 else [f"{port}[{bit}]" for bit in range(low, low + width)])
    removed = []
    queue = list(released_nets)
    while queue:
        net = queue.pop()
        if net is None or loads.get(net) or net in ports or net in kept or net not in release.graph.drivers:
            continue
        instance, _ = release.graph.drivers[net]
        cell, pins = release.netlist.instances[instance]
        if release.graph.kind(cell) not in ("logic", "tie") or instance in removed:
            continue
        outputs = [bit for pin, bit in pins.items() if release.graph.direction(cell, pin) == "output"]
        if any(loads.get(bit) or bit in kept for bit in outputs):
            continue
        removed.append(instance)
        for pin, bit in pins.items():
            if release.graph.direction(cell, pin) != "output" and bit is not None:
                loads[bit] = [load for load in loads.get(bit, []) if load != (instance, pin)]
                queue.append(bit)

    if faults:
        for fault in faults:
            print(f"eco edits: {fault}")
        sys.exit("eco edits: FAIL")

    # SCRIPT
    lines = ["# Written by scripts/eco_edits.py from the patched netlist; not edited by hand."]
    for target, cell in sorted(patch.cells.items()):
        lines.append(f"eco_cell {{{target}}} {cell}")
    for tie in sorted(patch.ties):
        name = f"{PREFIX}tie_{'high' if tie.endswith('1') else 'low'}"
        lines.append(f"eco_cell {{{name}}} {'TIEHIx1' if tie.endswith('1') else 'TIELOx1'}_ASAP7_75t_R")
        lines.append(f"eco_net {{{name}}}")
        lines.append(f"eco_connect {{{name}}} {'H' if tie.endswith('1') else 'L'} {{{name}}}")
    for net in sorted(patch.new_nets):
        lines.append(f"eco_net {{{net}}}")
    for target, pin, net in patch.connections:
        lines.append(f"eco_connect {{{target}}} {pin} {{{net}}}")
    for target, pin, net in reconnected:
        lines.append(f"eco_reconnect {{{target}}} {pin} {{{net}}}")
    for target, pin, net in scan_links:
        lines.append(f"eco_connect {{{target}}} {pin} {{{net}}}")
    for target, pin, net in scan_relinks:
        lines.append(f"eco_relink {{{target}}} {pin} {{{net}}}")
    for name, net, cell, output, targets, (x, y) in clock_buffers:
        lines.append(f"eco_cell {{{name}}} {cell}")
        lines.append(f"eco_clock_net {{{output}}}")
        lines.append(f"eco_connect {{{name}}} A {{{odb_name(net)}}}")
        lines.append(f"eco_connect {{{name}}} Y {{{output}}}")
        for target in targets:
            lines.append(f"eco_connect {{{target}}} CLK {{{output}}}")
        lines.append(f"eco_place {{{name}}} {int(x)} {int(y)}")
    for instance in removed:
        lines.append(f"eco_remove {{{odb_name(instance)}}}")
    for target in sorted(new_cells):
        x, y = positions[target]
        lines.append(f"eco_place {{{target}}} {int(x)} {int(y)}")
    for tie in sorted(patch.ties):
        name = f"{PREFIX}tie_{'high' if tie.endswith('1') else 'low'}"
        points = [positions[t] for t, _, net in patch.connections if net == name and t in positions]
        lines.append(f"eco_place {{{name}}} {int(sum(p[0] for p in points) / len(points))} "
                     f"{int(sum(p[1] for p in points) / len(points))}")
    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    summary = {
        "cells_added": sorted(list(new_cells) + [name for name, *_ in clock_buffers]),
        "registers_added": sorted(added_registers.values()),
        "registers_changed": sorted(target for target, _, _ in reconnected),
        "cells_removed": sorted(odb_name(instance) for instance in removed),
        "nets_reused": sorted(patch.reused),
        "clock_nets": clock_choice,
        "clock_buffers": [name for name, *_ in clock_buffers],
        "clock_buffer_inputs": {name: net for name, net, *_ in clock_buffers},
        "scan_links": scan_links,
        "scan_relinks": scan_relinks,
        "new_nets": sorted(patch.new_nets),
    }
    with open(arguments.summary, "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"eco edits: {len(new_cells) - len(added_registers)} logic cells and {len(added_registers)} registers added, "
          f"{len(reconnected)} register inputs moved, {len(patch.reused)} database nets taken over, "
          f"{len(removed)} cells swept, {len(patch.new_nets)} new nets, {len(scan_relinks)} scan links broken")


if __name__ == "__main__":
    main()
