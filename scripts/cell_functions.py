"""Pin roles and logic of the standard cells, from their Verilog models"""

import re
from pathlib import Path

GATES = {"and", "or", "nand", "nor", "xor", "xnor", "buf", "not"}
STORAGE_ROLES = {"clk": "clock", "d": "data", "s": "async", "r": "async"}
BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*end\1\b", re.S | re.M)
STATEMENT = re.compile(r"(\w+)\s*\(([^;]*)\)\s*;")
CONSTANT = {"1'b0": 0, "1'b1": 1}


class ModelError(Exception):
    pass


def combine(kind, values):
    if kind in ("buf", "not"):
        value = values[0]
        return value if kind == "buf" or value is None else 1 - value
    if kind in ("and", "nand"):
        value = 0 if 0 in values else (1 if None not in values else None)
    elif kind in ("or", "nor"):
        value = 1 if 1 in values else (0 if None not in values else None)
    else:
        value = None if None in values else sum(values) % 2
    if value is not None and kind in ("nand", "nor", "xnor"):
        value = 1 - value
    return value


class Cell:
    """One cell: its gates, its storage element and the role of each input"""

    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.drivers = {}
        self.storage = None
        self.storage_ports = {}
        self.roles = {}
        self.kind = "logic"
        self.clock_pin = None
        self.data_net = None
        self.cache = {}

    def value(self, net, pins):
        """Value of a net, 0, 1 or None for unknown, with the given pin values"""
        if net in pins:
            return pins[net]
        if net in CONSTANT:
            return CONSTANT[net]
        driver = self.drivers.get(net)
        if driver is None or driver == "storage":
            return None
        kind, sources = driver
        return combine(kind, [self.value(source, pins) for source in sources])

    def cone(self, net, seen=None):
        """Input pins and storage output behind a net, through the gates alone"""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net in self.inputs:
            return {net}
        driver = self.drivers.get(net)
        if driver == "storage":
            return {"storage"}
        if driver is None:
            return set()
        return set().union(*[self.cone(source, seen) for source in driver[1]])

    def effect(self, pin, target, constants):
        """How a pin reaches a target net with the other pins at known values:
        blocked, copy, inverted or depends"""
        key = (pin, target, tuple(sorted(constants.items())))
        if key not in self.cache:
            free = [name for name in self.inputs if name != pin and name not in constants]
            found = set()
            # Try every value of the free pins, since unknowns alone would hide an absorbed pin
            for number in range(1 << len(free)):
                pins = {name: value for name, value in constants.items() if name != pin}
                pins.update({name: number >> index & 1 for index, name in enumerate(free)})
                low = self.value(target, {**pins, pin: 0})
                high = self.value(target, {**pins, pin: 1})
                if low is None or high is None:
                    found.add("depends")
                else:
                    found.add("blocked" if low == high else ("copy" if high == 1 else "inverted"))
            self.cache[key] = found.pop() if len(found) == 1 else "depends"
        return self.cache[key]


def split_arguments(text):
    return [argument.strip() for argument in text.split(",")]


def read_cells(path):
    """Every cell of a model file by name"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    primitives = {}
    cells = {}
    for match in BLOCK.finditer(text):
        kind, name, header, body = match.groups()
        if kind == "primitive":
            primitives[name] = split_arguments(header)
            continue
        body = body.split("specify")[0]
        inputs, outputs = [], []
        for direction, names in re.findall(r"\b(input|output)\s+([^;]*);", body):
            if "[" in names:
                raise ModelError(f"{name}: bus pins are not read")
            (inputs if direction == "input" else outputs).extend(split_arguments(names))
        cell = Cell(name, inputs, outputs)
        for statement, arguments in STATEMENT.findall(body):
            if statement in ("input", "output", "wire", "reg"):
                continue
            nets = split_arguments(arguments)
            # Timing checks sample delayed copies of the pins, which nothing drives in the model
            nets = [net[len("delayed_"):] if net.startswith("delayed_") and net[len("delayed_"):] in inputs else net
                    for net in nets]
            if statement in GATES:
                if statement in ("buf", "not"):
                    for output in nets[:-1]:
                        cell.drivers[output] = (statement, [nets[-1]])
                else:
                    cell.drivers[nets[0]] = (statement, nets[1:])
            elif statement in primitives:
                if statement.endswith("_err"):
                    continue
                if cell.storage is not None:
                    raise ModelError(f"{name}: more than one storage element")
                cell.storage = statement
                cell.storage_ports = dict(zip(primitives[statement], nets))
                cell.drivers[cell.storage_ports["q"]] = "storage"
            else:
                raise ModelError(f"{name}: unknown statement {statement}")
        classify(cell)
        cells[name] = cell
    if not cells:
        raise ModelError(f"no cell in {path}")
    return cells


def classify(cell):
    """Kind of the cell and the role of each input pin"""
    for output in cell.outputs:
        if output not in cell.drivers:
            raise ModelError(f"{cell.name}: nothing drives {output}")
    if cell.storage is None:
        cell.roles = {pin: "data" for pin in cell.inputs}
        return
    reached = {}
    for port, net in cell.storage_ports.items():
        if port in STORAGE_ROLES:
            for pin in cell.cone(net) - {"storage"}:
                reached.setdefault(pin, set()).add(STORAGE_ROLES[port])
    if set(cell.inputs) - set(reached):
        raise ModelError(f"{cell.name}: {sorted(set(cell.inputs) - set(reached))} reach no storage port")
    for pin, roles in reached.items():
        if len(roles) > 1:
            raise ModelError(f"{cell.name}: {pin} has the roles {sorted(roles)}")
        cell.roles[pin] = roles.pop()
    cell.data_net = cell.storage_ports.get("d")
    if cell.storage.startswith("altos_dff"):
        cell.kind = "flop"
        return

    # A latch whose clock also passes straight to an output gates that clock
    clock_pins = [pin for pin, role in cell.roles.items() if role == "clock"]
    straight = set().union(*[cell.cone(output) for output in cell.outputs]) - {"storage"}
    if len(clock_pins) == 1 and clock_pins[0] in straight:
        cell.kind = "gate"
        cell.clock_pin = clock_pins[0]
        cell.roles = {pin: "clock" if pin == cell.clock_pin else "enable" for pin in cell.inputs}
    else:
        cell.kind = "latch"
