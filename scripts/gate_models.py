import glob
import os
import re

KIT_SUFFIX = "_ASAP7_75t_"
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_(L|R|SL)\b")

# The kit's flops and clock gate are UDPs that update in the same scheduling region as the gates around
# them, so a chain of them races in a zero-delay run. These models update on nonblocking assignments instead.
SEQUENTIAL = {
    r"DFFHQNx\d": "module {name} (output reg QN, input D, input CLK);\n"
                  "  always @(posedge CLK) QN <= !D;\n"
                  "endmodule\n",
    r"SDFHx\d": "module {name} (output reg QN, input D, input SE, input SI, input CLK);\n"
                "  always @(posedge CLK) QN <= !(SE ? SI : D);\n"
                "endmodule\n",
    r"ICGx\d(p\d+)?(DC)?": "module {name} (output GCLK, input ENA, input SE, input CLK);\n"
                           "  reg enable;\n"
                           "  always_latch if (!CLK) enable <= ENA | SE;\n"
                           "  assign GCLK = CLK & enable;\n"
                           "endmodule\n",
}


def kit_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def cells_in(paths):
    cells = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                for match in CELL_NAME.finditer(line):
                    cells.add(match.group(0))
    return cells


def read_kit(folder):
    primitives = {}
    modules = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
    return primitives, modules


def write_models(cells, path):
    primitives, modules = read_kit(kit_folder())
    missing = []
    combinational = []
    sequential = []
    for cell in sorted(cells):
        base, flavour = cell.split(KIT_SUFFIX)
        pattern = next((key for key in SEQUENTIAL if re.fullmatch(key, base)), None)
        if pattern:
            sequential.append(SEQUENTIAL[pattern].format(name=cell))
        elif base in modules and "altos_" not in modules[base]:
            text = modules[base]
            combinational.append(text.replace(f"{base}_ASAP7_75t_R", cell, 1))
        else:
            missing.append(cell)
    if missing:
        raise SystemExit("no zero-delay model for " + ", ".join(missing))

    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        used = "\n".join(combinational)
        for name, text in primitives.items():
            if re.search(rf"\b{name}\b", used):
                out.write(text + "\n\n")
        for text in combinational + sequential:
            out.write(text + "\n\n")
    return sorted(cells)


def ports_of(path, top):
    text = open(path).read()
    header = re.search(rf"\bmodule\s+{top}\b(.*?)^\s*(?:wire\b|logic\b|reg\b|assign\b|always|\w+\s+\S+\s*\(\s*\.)",
                       text, re.M | re.S)
    if not header:
        raise SystemExit(f"no module {top} in {path}")
    ports = []
    for match in re.finditer(r"\b(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)",
                             header.group(1)):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports.append((match.group(1), match.group(5), width))
    if not ports:
        raise SystemExit(f"no ports found on {top} in {path}")
    return ports
