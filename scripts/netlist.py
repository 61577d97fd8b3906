"""Structural netlist reader"""

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{}:;,.#=])
  | (?P<other>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "other":
            tokens.append(("symbol", match.group()))
        else:
            tokens.append((kind, match.group()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a port or wire, most significant first"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        result = []
        for port in self.port_order:
            if direction is None or self.directions.get(port) == direction:
                result += self.bits(port)
        return result


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f"{self.source}: expected '{value}', found '{token[1]}' near token {self.position}")
        return token

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value[1:]
        if kind != "name":
            raise NetlistError(f"{self.source}: expected a name, found '{value}' near token {self.position}")
        return value

    def skip_statement(self):
        depth = 0
        while True:
            kind, value = self.take()
            if kind == "end":
                raise NetlistError(f"{self.source}: unexpected end of file")
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def skip_block(self, closing):
        while True:
            kind, value = self.take()
            if kind == "end":
                raise NetlistError(f"{self.source}: no {closing}")
            if kind == "name" and value == closing:
                return

    def range(self):
        self.expect("[")
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def declaration(self, module, direction):
        """input [7:0] a, b; or an ANSI header entry"""
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri", "supply0", "supply1"):
            self.take()
        bus = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if direction in DIRECTIONS:
                module.directions[name] = direction
                if name not in module.port_order:
                    module.port_order.append(name)
            if bus:
                module.ranges[name] = bus
            if self.peek()[1] == "," and self.peek(1)[1] not in DIRECTIONS:
                self.take()
                continue
            return

    def expression(self, module):
        """Bits of a connection, most significant first"""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.expect("}")
                return bits
        if kind == "constant":
            self.take()
            width, _, digits = value.partition("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
            else:
                text = format(int(digits), "b")
            size = int(width) if width else len(text)
            text = text.rjust(size, "0")[-size:]
            return [f"1'b{bit}" for bit in text]
        name = self.identifier()
        if kind == "escaped":
            return ["\\" + name]
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.identifier()
        instance = Instance(cell, name)
        self.expect("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            instance.connections[pin] = bits
        self.expect(")")
        self.expect(";")
        module.instances.append(instance)

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.take()
            self.skip_statement()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    self.take()
                    self.declaration(module, value)
                elif value == ",":
                    self.take()
                else:
                    module.port_order.append(self.identifier())
            self.take()
        self.expect(";")
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, value)
                self.expect(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            elif value == "specify":
                self.skip_block("endspecify")
            elif value in ("parameter", "localparam", "genvar", "integer", "real", "time", "defparam",
                           "timeunit", "timeprecision"):
                self.skip_statement()
            elif value in ("initial", "always"):
                raise NetlistError(f"{self.source}: module {module.name} is not structural")
            elif kind in ("name", "escaped"):
                cell = self.identifier()
                self.instance(module, cell)
            else:
                raise NetlistError(f"{self.source}: unexpected '{value}' in module {module.name}")


def read_modules(path, structural=True):
    """Every module of a file; with structural False, only names and ports"""
    text = Path(path).read_text()
    tokens = tokenize(text)
    modules = {}
    parser = Parser(tokens, path)
    while parser.peek()[0] != "end":
        kind, value = parser.take()
        if value == "primitive":
            parser.skip_block("endprimitive")
        elif value == "module":
            if structural:
                module = parser.module()
            else:
                module = Module(parser.identifier())
                header_done = False
                while True:
                    kind, value = parser.take()
                    if kind == "end":
                        raise NetlistError(f"{path}: module {module.name} has no endmodule")
                    if value == "endmodule":
                        break
                    if value in DIRECTIONS:
                        parser.declaration(module, value)
                    elif kind in ("name", "escaped") and not header_done and parser.peek()[1] in (",", ")"):
                        module.port_order.append(value.lstrip("\\"))
                    elif value == ";":
                        header_done = True
            modules[module.name] = module
    return modules


class Netlist:
    """The pins of one module, joined into nets through its assigns"""

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for port in module.port_bits("input"):
            self.drivers.setdefault(self.net(port), []).append(("port", port))
        for port in module.port_bits("output"):
            self.loads.setdefault(self.net(port), []).append(("port", port))
        for instance in module.instances:
            cell = library.get(instance.cell)
            if cell is None:
                raise NetlistError(f"{module.name}: no model of {instance.cell} ({instance.name})")
            for pin, bits in instance.connections.items():
                pin_bits = cell.bits(pin)
                if len(bits) != len(pin_bits):
                    raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, "
                                       f"{instance.cell} has {len(pin_bits)}")
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {instance.cell} has no pin {pin}")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.net(bit)
                    self.pins[(instance.name, pin_bit)] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))

    def net(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.parent[left] = right
