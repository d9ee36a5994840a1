#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(),]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SCAN_FLOP = re.compile(r"SDFH\w+_ASAP7_75t_\w+")
BUFFER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_\w+")
INVERTER = re.compile(r"(CK)?INV\w+_ASAP7_75t_\w+")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = dict(PIN.findall(body))
        name = name.lstrip("\\")
        if SCAN_FLOP.fullmatch(cell):
            drivers[pins.get("QN")] = ("flop", name, pins.get("SI"), cell)
        elif BUFFER.fullmatch(cell):
            drivers[pins.get("Y")] = ("buffer", name, pins.get("A"), cell)
        elif INVERTER.fullmatch(cell):
            drivers[pins.get("Y")] = ("inverter", name, pins.get("A"), cell)
    for target, source in ASSIGN.findall(text):
        drivers[target] = ("buffer", f"assign {target}", source, "assign")
    drivers.pop(None, None)
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
    return drivers, ports


def trace(drivers, chain):
    # Walked back from scan_out, where every net has one driver, then turned to run from scan_in.
    net = f"scan_out[{chain}]"
    stages = []
    inverters = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if re.fullmatch(r"scan_in\[\d+\]", net):
            raise ValueError(f"chain {chain} starts at {net}")
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} is driven by no scan flop, buffer or inverter")
        kind, name, source, cell = drivers[net]
        if name in seen:
            raise ValueError(f"chain {chain} loops at {name}")
        seen.add(name)
        if kind == "flop":
            stages.append({"flop": name, "cell": cell, "inverters_after": inverters})
            inverters = 0
        elif kind == "inverter":
            inverters += 1
        if source is None:
            raise ValueError(f"chain {chain}: {name} has no input connected")
        net = source
    stages.reverse()
    # Each stage's inverters_after counted those between its QN and the next SI; shift them onto the next link.
    links = [inverters] + [stage["inverters_after"] for stage in stages[:-1]]
    tail = stages[-1]["inverters_after"] if stages else inverters
    polarity = 0
    for stage, link_inverters in zip(stages, links):
        previous_qn = 0 if stage is stages[0] else 1
        link = (previous_qn + link_inverters) % 2
        polarity ^= link
        stage["link_inverters"] = link_inverters
        stage["link_inverts"] = bool(link)
        stage["polarity"] = polarity
    out_polarity = (polarity + (1 if stages else 0) + tail) % 2
    return stages, tail, out_polarity


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain definition from the final netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    drivers, ports = read_netlist(arguments.netlist)
    if "scan_in" not in ports or "scan_out" not in ports or ports["scan_in"][1] != ports["scan_out"][1]:
        print("scan chains: FAIL, the netlist has no matching scan_in and scan_out buses")
        return 1
    count = ports["scan_in"][1]
    chains = []
    try:
        for chain in range(count):
            chains.append(trace(drivers, chain))
    except ValueError as error:
        print(f"scan chains: FAIL, {error}")
        return 1

    with open(arguments.out, "w") as out:
        out.write(f"# Scan chains of {arguments.design}, written by scan_chains.py from {arguments.netlist}.\n")
        out.write("# Every chain shifts on the rising edge of clk while scan_en is high. The scan flop (SDFH) drives\n")
        out.write("# only QN, so each flop inverts into the next link. Position 1 is next to scan_in. A flop's polarity\n")
        out.write("# is its Q against the bit shifted in at scan_in (+ equal, - inverted). A link inverts when the\n")
        out.write("# previous QN and the inverters on the way to this SI make an odd count.\n")
        out.write("\nchain  scan_in      scan_out      length  inverting_links  scan_out_polarity\n")
        for chain, (stages, tail, out_polarity) in enumerate(chains):
            inverting = sum(stage["link_inverts"] for stage in stages)
            out.write(f"{chain:<6} {f'scan_in[{chain}]':<12} {f'scan_out[{chain}]':<13} {len(stages):<7} "
                      f"{inverting:<16} {'-' if out_polarity else '+'}\n")
        for chain, (stages, tail, out_polarity) in enumerate(chains):
            out.write(f"\nchain {chain}: scan_in[{chain}] -> scan_out[{chain}], {len(stages)} flops, "
                      f"{tail} inverters after the last flop\n")
            out.write("position  polarity  link       link_inverters  flop\n")
            for position, stage in enumerate(stages, 1):
                out.write(f"{position:<9} {'-' if stage['polarity'] else '+':<9} "
                          f"{'inverts' if stage['link_inverts'] else 'plain':<10} {stage['link_inverters']:<15} "
                          f"{stage['flop']}\n")
    lengths = [len(stages) for stages, _, _ in chains]
    print(f"scan chains: {count} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(1 for _, _, polarity in chains if polarity)} with scan_out inverted; wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
