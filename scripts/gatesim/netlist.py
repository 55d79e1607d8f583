# Gate netlist and Liberty reader

import gzip
import re
from pathlib import Path

TOKEN = re.compile(
    r"\s*(?:"
    r"\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>\S))"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if len(outputs) != 1:
            return "logic"
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if len(inputs) == 1 and function == inputs[0]:
            return "buffer"
        if len(inputs) == 1 and function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        if len(inputs) == 2 and function in (f"{inputs[0]}*{inputs[1]}", f"{inputs[1]}*{inputs[0]}"):
            return "and"
        return "logic"


def read_liberty(paths):
    """Pin directions and output functions of every cell in the given Liberty files."""
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    other_pin_pattern = re.compile(r"^\s*(pg_pin|bus|bundle)\s*\(")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if other_pin_pattern.match(line):
                    pin = None
                    continue
                if pin is None:
                    continue
                match = direction_pattern.match(line)
                if match:
                    cell.directions[pin] = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match:
                    cell.functions[pin] = match.group(1)
    return cells


def read_module_ports(path):
    """Port directions and widths of the ANSI-style macro models."""
    cells = {}
    text = COMMENT.sub("", Path(path).read_text())
    for module in re.finditer(r"module\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
        cell = Cell(module.group(1))
        for port in re.finditer(r"(input|output|inout)\s+(?:wire|reg|logic)?\s*(\[[^\]]+\])?\s*(\w+)", module.group(2)):
            cell.directions[port.group(3)] = port.group(1)
        cells[cell.name] = cell
    return cells


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.tokens = []
        for match in TOKEN.finditer(COMMENT.sub("", text)):
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                kind = "name"
            self.tokens.append((kind, value))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError(f"expected {expected!r}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token

    def expression(self, module):
        """A connection expression as a list of bit names, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.take()
                    return bits
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
        if kind == "constant":
            self.take()
            width, body = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[body[0].lower()]
            digits = body[1:].replace("_", "")
            if any(character in "xXzZ" for character in digits):
                return [f"1'b{digits[-1].lower()}"] * int(width)
            number = int(digits, base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        if kind == "number":
            self.take()
            return [f"1'b{(int(value) >> index) & 1}" for index in range(31, -1, -1)]
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def declaration(self, module, direction):
        span = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()[1]
            if span:
                module.ranges[name] = span
            if direction:
                module.directions[name] = direction
            if self.take()[1] == ";":
                return

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            kind, value = self.take()
            if kind == "name":
                module.ports.append(value)
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout"):
                self.declaration(module, value)
            elif value in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, None)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right[-len(left):]))
            elif kind == "name":
                instance = Instance(None, value)
                if self.peek()[1] == "#":
                    depth = 0
                    while True:
                        symbol = self.take()[1]
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0 and symbol == ")":
                            break
                instance.name = self.take()[1]
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance
            else:
                raise ValueError(f"unexpected {value!r} in module {module.name}")


def read_netlist(path):
    parser = Parser(Path(path).read_text())
    modules = {}
    while parser.peek()[1] is not None:
        module = parser.module()
        modules[module.name] = module
    return modules


class Connectivity:
    """Bit-level drivers and loads of one module, with pin directions from the cell and module views."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.unknown = set()
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.driver[bit] = ("port", port, bit)
            elif module.directions.get(port) == "output":
                for bit in module.bits(port):
                    self.loads.setdefault(bit, []).append(("port", port, bit))
        for left, right in module.assigns:
            self.driver[left] = ("assign", right, None)
            self.loads.setdefault(right, []).append(("assign", left, None))
        for instance in module.instances.values():
            view = modules.get(instance.cell)
            cell = cells.get(instance.cell)
            if view is None and cell is None:
                if instance.pins:
                    self.unknown.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                if view is not None:
                    direction = view.directions.get(pin)
                    names = view.bits(pin)
                else:
                    direction = cell.directions.get(pin)
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                if direction is None or len(names) != len(bits):
                    raise ValueError(f"pin {pin} of {instance.name} ({instance.cell}) does not match its view")
                for name, bit in zip(names, bits):
                    if bit.startswith("1'b"):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise ValueError(f"net {bit} has two drivers: {self.driver[bit][1]} and {instance.name}")
                        self.driver[bit] = ("pin", instance, name)
                    else:
                        self.loads.setdefault(bit, []).append(("pin", instance, name))

    def net(self, instance, pin):
        """Bit connected to a scalar or bit pin of an instance."""
        if pin in instance.pins:
            bits = instance.pins[pin]
            return bits[0] if bits else None
        base, index = re.fullmatch(r"(.+)\[(\d+)\]", pin).groups()
        bits = instance.pins.get(base, [])
        return bits[len(bits) - 1 - int(index)] if bits else None
