#!/usr/bin/env python3
import argparse
import hashlib
import json
import random
import re
import sys

sys.setrecursionlimit(100000)

from eco_netlist import KIT_CELL, Netlist, read_liberty_directions, register_base

# Every net is simulated on 4,096 random patterns of the cone leaves at once, one bit a pattern.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def compiled(function):
    """A Liberty function as a Python expression over all patterns at once."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|").replace("'", "")
    if text.strip() in ("0", "1"):
        constant = 0 if text.strip() == "0" else MASK
        return lambda values: constant
    code = compile(text, function, "eval")
    return lambda values: eval(code, {}, values) & MASK


def pattern(key):
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(PATTERNS)


class Graph:
    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = {cell: {pin: compiled(text) for pin, text in pins.items()}
                          for cell, pins in functions.items()}
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            kind = self.kind(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(cell, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        pins = self.directions.get(cell)
        if pins is None:
            raise KeyError(f"no Liberty view of {cell}")
        return pins.get(base, pins.get(pin, "input"))

    @staticmethod
    def kind(cell):
        if re.match(r"^(DFF|SDF)", cell):
            return "register"
        if cell.startswith("ICG"):
            return "gate"
        if not KIT_CELL.search(cell):
            return "macro"
        if cell.startswith("TIE"):
            return "tie"
        return "logic"

    def value(self, net):
        """The net's value on every pattern of the leaves: registers, macros, clock gates and ports."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current is None or current == "1'b0":
                result = 0
            elif current == "1'b1":
                result = MASK
            elif current not in self.drivers:
                result = pattern(f"port:{current}")
            else:
                instance, pin = self.drivers[current]
                cell, pins = self.netlist.instances[instance]
                kind = self.kind(cell)
                if kind == "register":
                    result = pattern(f"register:{register_base(instance)}:{pin}")
                elif kind in ("macro", "gate"):
                    result = pattern(f"{kind}:{instance}:{pin}")
                else:
                    inputs = {name: bit for name, bit in pins.items() if self.direction(cell, name) != "output"}
                    waiting = [bit for bit in inputs.values() if bit not in self.signatures]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    result = self.functions[cell][pin]({name: self.signatures[bit] for name, bit in inputs.items()})
            self.signatures[current] = result
            stack.pop()
        return self.signatures[net]

    def signature(self, net):
        return self.value(net)

    def roots(self):
        """Every point that a cone ends at: register and clock-gate data pins, macro inputs, output ports."""
        found = {}
        for name, (cell, pins) in self.netlist.instances.items():
            kind = self.kind(cell)
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    continue
                if kind == "register" and pin == "D":
                    found[("register", register_base(name), pin)] = net
                elif kind == "gate" and pin in ("ENA", "SE"):
                    found[("gate", name, pin)] = net
                elif kind == "macro" and not pin.startswith("clk"):
                    found[("macro", name, pin)] = net
        for port, (kind, width, low) in self.netlist.ports.items():
            if kind != "output":
                continue
            bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(low, low + width)]
            for bit in bits:
                found[("output", bit, "")] = bit
        return found

    def cone(self, net, cells):
        """Logic cells behind a net, down to the cone's leaves."""
        if net is None or net.startswith("1'b") or net not in self.drivers:
            return
        instance, _ = self.drivers[net]
        cell, pins = self.netlist.instances[instance]
        if self.kind(cell) not in ("logic", "tie") or instance in cells:
            return
        cells.add(instance)
        for pin, bit in pins.items():
            if self.direction(cell, pin) != "output":
                self.cone(bit, cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="release netlist from synthesis")
    parser.add_argument("--after", required=True, help="patched netlist from synthesis")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--out", required=True, help="JSON list of changed roots and their cones")
    arguments = parser.parse_args()

    directions, functions = read_liberty_directions(arguments.lib)
    before = Graph(Netlist(arguments.before), directions, functions)
    after = Graph(Netlist(arguments.after), directions, functions)
    roots_before = before.roots()
    roots_after = after.roots()

    removed = sorted(key for key in roots_before if key not in roots_after)
    changed = []
    for key, net in sorted(roots_after.items()):
        if key in roots_before and before.signature(roots_before[key]) == after.signature(net):
            continue
        changed.append(key)

    cells = set()
    for key in changed:
        after.cone(roots_after[key], cells)

    registers_before = {register_base(name) for name, (cell, _) in before.netlist.instances.items()
                        if before.kind(cell) == "register"}
    added = sorted(name for name, (cell, _) in after.netlist.instances.items()
                   if after.kind(cell) == "register" and register_base(name) not in registers_before)

    report = {
        "changed_roots": [list(key) for key in changed],
        "removed_roots": [list(key) for key in removed],
        "registers_added": added,
        "cone_cells": sorted(cells),
    }
    with open(arguments.out, "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"eco cones: {len(changed)} changed roots, {len(removed)} removed, {len(added)} registers added, "
          f"{len(cells)} logic cells in their cones")
    for key in changed[:40]:
        print("  changed", " ".join(key))


if __name__ == "__main__":
    main()
