import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = []
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    netlist = Netlist()
    ranges = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: '{expected}' expected, found '{token}' at token {position}")
        position += 1
        return token

    def bits(name):
        if name not in ranges:
            return [name]
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression():
        token = take()
        if token == "{":
            result = []
            while True:
                result += expression()
                if take() == "}":
                    return result
        if token[0].isdigit() or token[0] == "'":
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01]+)", token)
            if not match:
                raise NetlistError(f"{path}: constant {token} is not read")
            return [f"1'b{bit}" for bit in match.group(3)]
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return bits(token)

    def declaration():
        width = None
        if tokens[position] == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            width = (high, low)
        names = []
        while True:
            name = take()
            names.append(name)
            if width:
                ranges[name] = width
            if take() == ";":
                return names

    take("module")
    netlist.name = take()
    while take() != ";":
        pass
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout"):
            for name in declaration():
                netlist.ports[name] = keyword
        elif keyword == "wire":
            declaration()
        elif keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            cell = keyword
            if tokens[position] == "#":
                raise NetlistError(f"{path}: parameters on instance of {cell} are not read")
            name = take()
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if tokens[position] == ")" else expression()
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append((cell, name, pins))

    netlist.port_bits = {bit: direction for name, direction in netlist.ports.items() for bit in bits(name)}
    return netlist


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.ff = None
        self.groups = set()

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def liberty_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt").read()
    return open(path).read()


CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
PIN_START = re.compile(r"^\s*(pin|ff|latch|statetable|test_cell|bus|bundle)\s*\(([^)]*)\)", re.M)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start.end():end])
    return cells


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def parse_cell(name, text):
    cell = Cell(name)
    if re.search(r"\bclock_gating_integrated_cell\s*:", text):
        cell.groups.add("clock_gate")
    groups = list(PIN_START.finditer(text))
    for index, group in enumerate(groups):
        end = groups[index + 1].start() if index + 1 < len(groups) else len(text)
        body = text[group.end():end]
        kind, argument = group.group(1), group.group(2).strip().strip('"')
        if kind in ("pin", "bus"):
            cell.pins[argument] = attribute(body, "direction")
            function = attribute(body, "function")
            if function is not None:
                cell.functions[argument] = function
            if attribute(body, "clock") == "true":
                cell.clock_pins.add(argument)
        if kind == "ff":
            states = [state.strip() for state in argument.split(",")]
            cell.ff = {"states": states}
            for key in ("clocked_on", "next_state", "clear", "preset"):
                value = attribute(body, key)
                if value is not None:
                    cell.ff[key] = value
        if kind != "pin":
            cell.groups.add(kind)
    return cell


def is_buffer(cell):
    return len(cell.inputs()) == 1 and len(cell.outputs()) == 1 and \
        cell.functions.get(cell.outputs()[0], "").strip("() ") == cell.inputs()[0]


def is_inverter(cell):
    return len(cell.inputs()) == 1 and len(cell.outputs()) == 1 and \
        cell.functions.get(cell.outputs()[0], "").replace(" ", "").strip("()") in \
        ("!" + cell.inputs()[0], cell.inputs()[0] + "'")
