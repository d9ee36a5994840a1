import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


def read_liberty_directions(paths):
    """Pin directions of every cell in the Liberty files, and the function of each output."""
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return directions, functions


class Netlist:
    """A flat structural netlist: ports, and each instance with its pins' nets (bus pins bit by bit)."""

    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.order = []
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        widths = {}
        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                kind = token
                position += 1
                width = 1
                low = 0
                if tokens[position] == "[":
                    high = int(tokens[position + 1])
                    low = int(tokens[position + 3])
                    width = abs(high - low) + 1
                    low = min(high, low)
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        widths[name] = (width, low)
                        if kind != "wire":
                            self.ports[name] = (kind, width, low)
                    position += 1
                position += 1
            elif token in ("module", "endmodule"):
                while token == "module" and tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "assign":
                raise ValueError(f"{path}: assign statements are not expected")
            else:
                cell = token
                name = tokens[position + 1]
                position += 2
                if tokens[position] != "(":
                    raise ValueError(f"{path}: cannot read the statement at {cell} {name}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise ValueError(f"{path}: cannot read a pin of {name}")
                    pin = tokens[position + 1]
                    position += 3
                    depth = 1
                    expression = []
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(tokens[position])
                        position += 1
                    position += 1
                    bits = self.expand(expression, widths)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                position += 2
                self.instances[name.rstrip()] = (cell, pins)
                self.order.append(name.rstrip())

    @staticmethod
    def expand(expression, widths):
        """Bits of a connection, most significant first; nets are named with their index."""
        if not expression:
            return [None]
        if expression[0] == "{":
            items = []
            current = []
            for token in expression[1:-1]:
                if token == ",":
                    items.append(current)
                    current = []
                else:
                    current.append(token)
            items.append(current)
            bits = []
            for item in items:
                bits.extend(Netlist.expand(item, widths))
            return bits
        if "'" in expression[0]:
            size, value = expression[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = expression[0]
        if len(expression) >= 4 and expression[1] == "[":
            if expression[3] == ":":
                high = int(expression[2])
                low = int(expression[4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{expression[2]}]"]
        width, low = widths.get(name, (1, 0))
        if width == 1 and name in widths and not _is_bus(name, widths):
            return [name]
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in reversed(range(low, low + width))]


def _is_bus(name, widths):
    return widths[name][0] > 1
