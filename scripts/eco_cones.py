#!/usr/bin/env python3
"""Functional change cones for a routed netlist"""

import argparse
import fnmatch
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Instance, Module, Netlist, NetlistError, read_modules  # noqa: E402

GATES = {"and", "or", "not", "buf", "nand", "nor", "xor", "xnor"}
CONSTANTS = {"1'b0": 0, "1'b1": 1}

# Inputs held low, as the sign-off modes hold them, and pins and ports that only the scan chains use
TEST_INPUTS = ("scan_en", "test_mode")
SCAN_PINS = ("SE", "SI")
SCAN_PORTS = ("scan_out*",)

# Bias of each 64-bit word of a signature: the share of ones is 1/2, 1/4, 3/4, 1/16 or 15/16,
# so that long carries and wide matches happen often enough to tell nets apart
BIASES = [("any", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4)]
WORDS = 80
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1

# A signature with fewer ones (or zeros) than this is too weak to match on
WEAK = 64


def set_words(words):
    global WORDS, WIDTH, MASK
    WORDS = words
    WIDTH = 64 * words
    MASK = (1 << WIDTH) - 1


class Cell:
    """Pins and, for a combinational cell, its gates"""

    def __init__(self, module, gates):
        self.name = module.name
        self.module = module
        self.gates = gates
        self.directions = module.directions
        self.inputs = module.port_bits("input")
        self.outputs = module.port_bits("output")

    def bits(self, pin):
        return self.module.bits(pin)

    @property
    def combinational(self):
        return self.gates is not None and len(self.outputs) > 0

    def evaluate(self, values):
        wires = dict(values)
        for kind, output, inputs in self.gates:
            operands = [CONSTANTS[name] * MASK if name in CONSTANTS else wires[name] for name in inputs]
            if kind in ("and", "nand"):
                result = MASK
                for operand in operands:
                    result &= operand
            elif kind in ("or", "nor"):
                result = 0
                for operand in operands:
                    result |= operand
            elif kind in ("xor", "xnor"):
                result = 0
                for operand in operands:
                    result ^= operand
            else:
                result = operands[0]
            if kind in ("nand", "nor", "xnor", "not"):
                result ^= MASK
            wires[output] = result
        return {pin: wires[pin] for pin in self.outputs}


def read_cells(paths):
    """Cells of the model files; a cell whose function holds a primitive of its own is sequential"""
    cells = {}
    statement = re.compile(r"\b(\w+)\s*\(([^;]*)\)\s*;")
    block = re.compile(r"^\s*module\s+(\w+).*?^\s*endmodule", re.S | re.M)
    for path in paths:
        modules = read_modules(path, structural=False)
        for match in block.finditer(Path(path).read_text()):
            name = match.group(1)
            body = match.group(0)
            function = body.split("// Function", 1)[-1].split("// Timing", 1)[0]
            gates = []
            for kind, arguments in statement.findall(function):
                if kind not in GATES:
                    gates = None
                    break
                names = [argument.strip() for argument in arguments.split(",")]
                gates.append((kind, names[0], names[1:]))
            if "// Function" not in body:
                gates = None
            cells[name] = Cell(modules[name], gates)
    return cells


def random_word(rng, bias):
    kind, count = bias
    words = [rng.getrandbits(64) for _ in range(count)]
    result = words[0]
    for word in words[1:]:
        result = result & word if kind == "and" else result | word
    return result


def random_value(seed, key):
    rng = random.Random(f"{seed}/{key}")
    value = 0
    for index in range(WORDS):
        value |= random_word(rng, BIASES[index % len(BIASES)]) << (64 * index)
    return value


def matches_any(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Design:
    """A netlist with its cut points, its simulated signatures and the depth of each net"""

    def __init__(self, path, cells, seed):
        modules = read_modules(path)
        tops = [module for module in modules.values() if module.instances]
        if len(tops) != 1:
            raise NetlistError(f"{path}: expected one module with instances, found {len(tops)}")
        self.path = path
        self.cells = cells
        self.seed = seed
        self.build(tops[0])

    def build(self, module):
        self.module = module
        self.netlist = Netlist(module, self.cells)
        self.instances = {instance.name: instance for instance in module.instances}
        self.values = {}
        self.depths = {}
        self.sources = {}
        self.undriven = []
        for net in self.netlist.loads:
            self.simulate(net)

    def is_cut(self, instance):
        return not self.cells[instance.cell].combinational

    def source(self, net):
        """The cut point or constant that a net starts from, if any"""
        if net in CONSTANTS:
            return ("constant", net)
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) == 0:
            return ("undriven", self.path, net)
        if len(drivers) > 1:
            raise NetlistError(f"{self.path}: net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance == "port":
            return ("port", pin)
        if self.is_cut(instance):
            return ("cut", instance.name, pin)
        return None

    def simulate(self, net):
        """Value and depth of a net, evaluating its cone depth first without recursion"""
        visiting = set()
        pending = [(net, False)]
        while pending:
            net, expanded = pending.pop()
            if net in self.values:
                continue
            source = self.source(net)
            if source is not None:
                self.values[net] = self.source_value(net, source)
                self.depths[net] = 0
                self.sources[net] = source
                continue
            instance = self.netlist.drivers[net][0][0]
            cell = self.cells[instance.cell]
            inputs = {pin: self.netlist.pins.get((instance.name, pin), "1'b0") for pin in cell.inputs}
            if not expanded:
                visiting.add(net)
                pending.append((net, True))
                for input_net in inputs.values():
                    if input_net in visiting:
                        raise NetlistError(f"{self.path}: combinational loop through {instance.name}")
                    if input_net not in self.values:
                        pending.append((input_net, False))
                continue
            visiting.discard(net)
            outputs = cell.evaluate({pin: self.values[input_net] for pin, input_net in inputs.items()})
            depth = 1 + max([self.depths[input_net] for input_net in inputs.values()], default=0)
            for pin, value in outputs.items():
                output_net = self.netlist.pins.get((instance.name, pin))
                if output_net is not None:
                    self.values[output_net] = value
                    self.depths[output_net] = depth

    def source_value(self, net, source):
        kind = source[0]
        if kind == "constant":
            return CONSTANTS[net] * MASK
        if kind == "port" and matches_any(source[1], [f"{name}*" for name in TEST_INPUTS]):
            return 0
        if kind == "undriven":
            self.undriven.append(net)
            return random_value(self.seed, source[1:])
        return random_value(self.seed, source)

    def endpoints(self):
        """{key: net} of every input of a cut instance and every output port, scan paths aside"""
        result = {}
        for instance in self.module.instances:
            cell = self.cells[instance.cell]
            if cell.combinational or not cell.outputs:
                continue
            for pin in cell.inputs:
                if pin in SCAN_PINS:
                    continue
                net = self.netlist.pins.get((instance.name, pin))
                if net is not None:
                    result[("pin", instance.name, pin)] = net
        for port in self.module.port_bits("output"):
            if not matches_any(port, SCAN_PORTS):
                result[("port", port)] = self.netlist.net(port)
        return result


def signature_index(design):
    """{signature: [nets]} of every driven net"""
    index = {}
    for net, value in design.values.items():
        index.setdefault(value, []).append(net)
    return index


def weak(value):
    ones = bin(value).count("1")
    return ones < WEAK or WIDTH - ones < WEAK


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))


class Change:
    """Cells to copy from the new netlist and pins to reconnect in the routed one"""

    def __init__(self, before, after, cells):
        self.before = before
        self.after = after
        self.gate_cells = cells
        self.changed = {}
        self.mapping = {}
        self.copies = {}
        self.gates = []
        self.inverters = {}
        self.weak_skipped = []
        self.index = signature_index(before)

    def find_changed(self):
        """Endpoints of the new netlist whose function differs from the routed one's"""
        before_ends = self.before.endpoints()
        missing = []
        for key, net in self.after.endpoints().items():
            if key not in before_ends:
                if key[0] == "pin" and key[1] not in self.before.instances:
                    missing.append(key[1])
                    continue
                raise NetlistError(f"{self.before.path} has no endpoint {key}")
            if self.after.values[net] != self.before.values[before_ends[key]]:
                self.changed[key] = net
        if missing:
            raise NetlistError(f"{len(set(missing))} registers or macros of {self.after.path} are not in "
                               f"{self.before.path}, such as {sorted(missing)[0]}")

    def candidate(self, nets):
        """The routed net to take from equal ones: a cell's output ahead of a port, then the shallowest"""
        def rank(net):
            source = self.before.sources.get(net)
            from_port = source is not None and source[0] == "port"
            return (from_port, self.before.depths[net], len(self.before.netlist.loads.get(net, [])), net)
        usable = [net for net in nets if net not in CONSTANTS and self.before.netlist.drivers.get(net)]
        return min(usable, key=rank) if usable else None

    def lookup(self, value):
        """(routed net, inverted) with this signature or its complement"""
        if value in self.index:
            found = self.candidate(self.index[value])
            if found is not None:
                return (found, False)
        if value ^ MASK in self.index:
            found = self.candidate(self.index[value ^ MASK])
            if found is not None:
                return (found, True)
        return None

    def match(self, net):
        value = self.after.values[net]
        source = self.after.sources.get(net)
        if source is not None and source[0] == "port" and matches_any(source[1], [f"{n}*" for n in TEST_INPUTS]):
            raise NetlistError(f"test input {source[1]} reaches a changed endpoint")
        if value in (0, MASK):
            if source is None or source[0] != "constant":
                return None
            for before_net in self.index.get(value, []):
                driver = self.before.netlist.drivers.get(before_net, [])
                if before_net in CONSTANTS or (driver and driver[0][0] != "port"
                                               and driver[0][0].cell.startswith("TIE")):
                    return (before_net, False)
            return None
        if weak(value) and (source is None or source[0] != "cut"):
            self.weak_skipped.append(net)
            return None
        return self.lookup(value)

    def fanin(self, net):
        """Nets of the new netlist in the combinational fan-in of a net, itself excluded"""
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if self.after.source(current) is not None:
                continue
            instance = self.after.netlist.drivers[current][0][0]
            for pin in self.after.cells[instance.cell].inputs:
                input_net = self.after.netlist.pins.get((instance.name, pin))
                if input_net is not None and input_net not in seen:
                    seen.add(input_net)
                    pending.append(input_net)
        seen.discard(net)
        return seen

    def resubstitute(self, net):
        """A two-input OR or AND of a routed net and one other net that gives this net's function.
        The routed side is the strongest routed net inside (OR) or around (AND) the function, which for
        a changed register is its old data input; the other side covers the rest, from the routed
        netlist where it has one, else from the new netlist's own fan-in of the net."""
        value = self.after.values[net]
        routed = {}
        for before_value, nets in self.index.items():
            if before_value in (0, MASK) or weak(before_value):
                continue
            if before_value & ~value & MASK == 0:
                routed.setdefault("or", []).append(before_value)
            if value & ~before_value & MASK == 0:
                routed.setdefault("and", []).append(before_value)
        fanin = sorted(self.fanin(net), key=lambda other: (self.after.depths[other], other))
        for kind in ("or", "and"):
            ranked = sorted(routed.get(kind, []), key=lambda before_value: bin(before_value).count("1"),
                            reverse=(kind == "or"))
            for before_value in ranked[:8]:
                x = self.candidate(self.index[before_value])
                if x is None:
                    continue
                if kind == "or":
                    low, high = value & ~before_value & MASK, value
                else:
                    low, high = value, value | (~before_value & MASK)
                fits = [other_value for other_value in self.index
                        if other_value & low == low and other_value & ~high & MASK == 0
                        and other_value not in (0, MASK) and not weak(other_value)]
                if fits:
                    y = self.lookup(max(fits, key=lambda item: bin(item).count("1")))
                    return (kind, (x, False), ("routed", y))
                fits = [other for other in fanin if self.after.values[other] & low == low
                        and self.after.values[other] & ~high & MASK == 0]
                if fits:
                    shared = [other for other in fits if other in self.mapping]
                    return (kind, (x, False), ("new", (shared or fits)[0]))
        return None

    def copy_driver(self, net, pending):
        instance = self.after.netlist.drivers[net][0][0]
        self.mapping[net] = ("new", f"eco_{sanitize(net)}")
        if instance.name not in self.copies:
            self.copies[instance.name] = instance
            for pin in self.after.cells[instance.cell].inputs:
                input_net = self.after.netlist.pins.get((instance.name, pin))
                if input_net is not None:
                    pending.append(input_net)

    def find_cones(self):
        """Walk back from each changed endpoint, stopping at nets that the routed netlist has. A net
        without a match takes a two-input gate over a routed net, or a copy of its driver where that
        costs fewer cells."""
        pending = sorted(set(self.changed.values()))
        while pending:
            net = pending.pop()
            if net in self.mapping:
                continue
            found = self.match(net)
            if found is not None:
                self.mapping[net] = found
                continue
            source = self.after.source(net)
            if source is not None:
                raise NetlistError(f"net {net} of {self.after.path} starts at {source} and has no match")
            # Count the cells that a copy of the driver takes, if its inputs all match
            instance = self.after.netlist.drivers[net][0][0]
            copy_cost = 1
            for pin in self.after.cells[instance.cell].inputs:
                input_net = self.after.netlist.pins.get((instance.name, pin))
                if input_net is None or input_net in self.mapping:
                    continue
                found = self.match(input_net)
                if found is None:
                    copy_cost = None
                    break
                copy_cost += found[1] and found[0] not in self.inverters
            resubstitution = self.resubstitute(net)
            if resubstitution is not None:
                kind, x, (side, y) = resubstitution
                if side == "routed":
                    cost = 1 + (y[1] and y[0] not in self.inverters)
                else:
                    cost = 1 + (y not in self.mapping)
                if copy_cost is None or cost <= copy_cost:
                    self.mapping[net] = ("new", f"eco_{sanitize(net)}")
                    self.gates.append((kind, net, x, side, y))
                    if side == "new":
                        pending.append(y)
                    continue
            self.copy_driver(net, pending)

    def net_for(self, net):
        """Name in the changed netlist of a net of the new one"""
        first, second = self.mapping[net]
        if first == "new":
            return second
        return self.routed_net((first, second))

    def routed_net(self, found):
        net, inverted = found
        if not inverted:
            return net
        return self.inverters.setdefault(net, f"eco_inv_{sanitize(net)}")

    def cells(self):
        """(name, master, {pin: net}) of every cell to add"""
        result = []
        taken = set(self.before.instances)
        for name, instance in sorted(self.copies.items()):
            cell = self.after.cells[instance.cell]
            pins = {}
            for pin in cell.inputs + cell.outputs:
                net = self.after.netlist.pins.get((instance.name, pin))
                if net is None:
                    continue
                if pin in cell.outputs and self.mapping.get(net, ("",))[0] != "new":
                    continue
                pins[pin] = self.net_for(net)
            result.append((f"eco_{sanitize(name)}", instance.cell, pins))
        for kind, net, x, side, y in self.gates:
            other = self.routed_net(y) if side == "routed" else self.net_for(y)
            pins = {"A": self.routed_net(x), "B": other, "Y": self.net_for(net)}
            result.append((f"eco_{kind}_{sanitize(net)}", self.gate_cells[kind], pins))
        for before_net, output in sorted(self.inverters.items()):
            result.append((f"{output}_cell", self.gate_cells["inverter"], {"A": before_net, "Y": output}))
        for name, master, pins in result:
            if name in taken:
                raise NetlistError(f"cell name {name} is taken in {self.before.path}")
            taken.add(name)
        return result

    def reconnections(self):
        """(instance, pin, old net, new net) of every changed endpoint"""
        result = []
        before_ends = self.before.endpoints()
        for key, net in sorted(self.changed.items()):
            if key[0] != "pin":
                raise NetlistError(f"output port {key[1]} changes, which this step does not handle")
            result.append((key[1], key[2], before_ends[key], self.net_for(net)))
        return result


def set_pin(instance, cell, pin, net):
    for connection_pin, bits in instance.connections.items():
        pin_bits = cell.module.bits(connection_pin)
        if pin in pin_bits:
            bits[pin_bits.index(pin)] = net
            return
    raise NetlistError(f"{instance.name} has no connection to {pin}")


def patched_module(change):
    """The routed module with the change applied, less the cells that it left without load"""
    before = change.before
    patched = Module(before.module.name)
    patched.port_order = before.module.port_order
    patched.directions = before.module.directions
    patched.ranges = before.module.ranges
    patched.assigns = before.module.assigns
    by_name = {}
    for instance in before.module.instances:
        copy = Instance(instance.cell, instance.name)
        copy.connections = {pin: list(bits) for pin, bits in instance.connections.items()}
        patched.instances.append(copy)
        by_name[copy.name] = copy
    reconnections = change.reconnections()
    for name, pin, old, new in reconnections:
        set_pin(by_name[name], before.cells[by_name[name].cell], pin, new)
    for name, master, pins in change.cells():
        instance = Instance(master, name)
        instance.connections = {pin: [net] for pin, net in pins.items()}
        patched.instances.append(instance)

    # Sweep back from the nets that lost the changed pins
    netlist = Netlist(patched, before.cells)
    swept = set()
    pending = [netlist.net(old) for name, pin, old, new in reconnections]
    while pending:
        net = pending.pop()
        if netlist.loads.get(net) or len(netlist.drivers.get(net, [])) != 1:
            continue
        instance = netlist.drivers[net][0][0]
        if instance == "port" or instance.name in swept:
            continue
        cell = before.cells[instance.cell]
        outputs = [netlist.pins.get((instance.name, pin)) for pin in cell.outputs]
        if not cell.combinational or any(output is not None and netlist.loads.get(output) for output in outputs):
            continue
        swept.add(instance.name)
        for pin in cell.inputs:
            input_net = netlist.pins.get((instance.name, pin))
            if input_net is not None:
                netlist.loads[input_net] = [load for load in netlist.loads.get(input_net, [])
                                            if load[0] is not instance]
                pending.append(input_net)
    patched.instances = [instance for instance in patched.instances if instance.name not in swept]
    return patched, sorted(swept)


class Loaded(Design):
    """A design from a module in memory"""

    def __init__(self, module, cells, seed, path):
        self.path = path
        self.cells = cells
        self.seed = seed
        self.build(module)


def compare(reference, design):
    """Endpoints of the reference whose signature the design does not give"""
    design_ends = design.endpoints()
    differ = []
    for key, net in sorted(reference.endpoints().items()):
        if key not in design_ends:
            differ.append((key, "missing"))
        elif reference.values[net] != design.values[design_ends[key]]:
            differ.append((key, "differs"))
    return differ


def combinational_verilog(design, name, inputs, outputs):
    """The design cut at its registers and macros, as assigns over the given input and output keys"""
    ports = {key: f"i{index}" for index, key in enumerate(inputs)}
    ports.update({key: f"o{index}" for index, key in enumerate(outputs)})

    def port_name(key):
        return ports[key]

    lines = [f"module {name} ("]
    lines.append(",\n".join([f"  input {port_name(key)}" for key in inputs] +
                            [f"  output {port_name(key)}" for key in outputs]))
    lines.append(");")
    names = {}

    def wire(net):
        if net in CONSTANTS:
            return net
        if net not in names:
            names[net] = f"n{len(names)}"
            lines.append(f"  wire {names[net]};")
        return names[net]

    for net, source in design.sources.items():
        if source[0] == "constant":
            continue
        key = source if source[0] != "port" or not matches_any(source[1], [f"{n}*" for n in TEST_INPUTS]) else None
        value = port_name(key) if key is not None else "1'b0"
        lines.append(f"  assign {wire(net)} = {value};")
    for index, instance in enumerate(design.module.instances):
        cell = design.cells[instance.cell]
        if not cell.combinational:
            continue
        outputs_used = [pin for pin in cell.outputs if (instance.name, pin) in design.netlist.pins]
        if not outputs_used:
            continue
        local = {}
        for pin in cell.inputs:
            local[pin] = wire(design.netlist.pins.get((instance.name, pin), "1'b0"))
        for pin in cell.outputs:
            net = design.netlist.pins.get((instance.name, pin))
            local[pin] = wire(net) if net is not None else f"u{index}_{pin}"
            if net is None:
                lines.append(f"  wire {local[pin]};")
        operators = {"and": "&", "nand": "&", "or": "|", "nor": "|", "xor": "^", "xnor": "^"}
        for kind, output, gate_inputs in cell.gates:
            for signal in [output] + gate_inputs:
                if signal not in local and signal not in CONSTANTS:
                    local[signal] = f"u{index}_{signal}"
                    lines.append(f"  wire {local[signal]};")
            terms = [local.get(signal, signal) for signal in gate_inputs]
            if kind in ("not", "buf"):
                expression = terms[0]
            else:
                expression = f" {operators[kind]} ".join(terms)
            if kind in ("nand", "nor", "xnor", "not"):
                expression = f"~({expression})"
            lines.append(f"  assign {local[output]} = {expression};")
    ends = design.endpoints()
    for key in outputs:
        lines.append(f"  assign {port_name(key)} = {wire(ends[key])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(reference, design, work, options):
    """Prove each shared endpoint of the design equal to the reference's, the cut points being shared inputs"""
    work.mkdir(parents=True, exist_ok=True)
    outputs = sorted(set(reference.endpoints()) & set(design.endpoints()))
    keys = set()
    for item in (reference, design):
        for source in item.sources.values():
            if source[0] in ("cut", "port", "undriven"):
                keys.add(source)
    inputs = sorted(key for key in keys
                    if not (key[0] == "port" and matches_any(key[1], [f"{n}*" for n in TEST_INPUTS])))
    log_path = work / "proof.log"
    with open(log_path, "w") as log:
        for name, item in (("reference", reference), ("design", design)):
            (work / f"{name}.v").write_text(combinational_verilog(item, name, inputs, outputs))
            command = [options.yosys, "-q", "-p", f"read_verilog {name}.v; techmap; opt_clean; write_blif {name}.blif"]
            log.write(" ".join(command) + "\n")
            log.flush()
            if subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                return False, len(outputs), len(inputs)
        command = [options.abc, "-c", "cec reference.blif design.blif"]
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    text = log_path.read_text()
    proved = status == 0 and "Networks are equivalent" in text
    return proved, len(outputs), len(inputs)


def load_cells(options):
    return read_cells(options.models)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def write_changes(path, reconnections, cells, swept, before, after):
    lines = [f"# Functional change written by scripts/eco_cones.py from {after} onto {before}"]
    lines.append("set eco_cells {")
    for name, master, pins in cells:
        pairs = " ".join(f"{{{pin} {{{plain(net)}}}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{name} {master} {{{pairs}}}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for name, pin, old, new in reconnections:
        lines.append(f"  {{{{{name}}} {pin} {{{plain(old)}}} {{{plain(new)}}}}}")
    lines.append("}")
    lines.append("set eco_swept {")
    for name in swept:
        lines.append(f"  {{{name}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def command_match(options):
    cells = load_cells(options)
    print(f"eco: reading {options.before} and {options.after}", flush=True)
    before = Design(options.before, cells, options.seed)
    after = Design(options.after, cells, options.seed)
    print(f"eco: {len(before.module.instances)} and {len(after.module.instances)} instances, "
          f"signatures of {WIDTH} patterns")
    for design in (before, after):
        if design.undriven:
            print(f"eco: {len(design.undriven)} loaded nets of {design.path} have no driver, such as {design.undriven[0]}")

    # Find the changed endpoints and the cells of their cones with no match
    gate_cells = {"or": options.or_cell, "and": options.and_cell, "inverter": options.inverter}
    change = Change(before, after, gate_cells)
    change.find_changed()
    if not change.changed:
        print("eco: no endpoint changes, nothing to do")
    print(f"eco: {len(change.changed)} endpoints change, such as "
          f"{', '.join('/'.join(key[1:]) for key in sorted(change.changed)[:3])}")
    change.find_cones()
    matched = sum(1 for value in change.mapping.values() if value[0] != "new")
    inverted = sum(1 for value in change.mapping.values() if value[0] != "new" and value[1])
    print(f"eco: cone nets {len(change.mapping)}, matched {matched} ({inverted} inverted), "
          f"copied {len(change.copies)} cells, {len(change.gates)} two-input gates over routed nets; "
          f"{len(set(change.weak_skipped))} weak signatures not matched")
    cells_added = change.cells()
    reconnections = change.reconnections()

    # Apply the change to the routed netlist and sweep what lost its loads
    patched, swept = patched_module(change)
    print(f"eco: {len(cells_added)} cells to add, {len(reconnections)} pins to reconnect, {len(swept)} cells to sweep")
    write_changes(options.tcl, reconnections, cells_added, swept, options.before, options.after)
    print(f"eco: wrote {options.tcl}")

    # Check the changed netlist against the new one, by fresh patterns and by a proof
    changed = Loaded(patched, cells, options.seed + 1, "changed netlist")
    reference = Design(options.after, cells, options.seed + 1)
    differ = compare(reference, changed)
    if differ:
        for key, what in differ[:10]:
            print(f"eco: FAIL endpoint {'/'.join(key[1:])} {what}")
        print(f"eco: FAIL, {len(differ)} endpoints of the changed netlist differ from {options.after}")
        return 1
    print(f"eco: the changed netlist simulates equal to {options.after} at every endpoint")
    if options.proof:
        proved, outputs, inputs = prove(reference, changed, Path(options.proof), options)
        if not proved:
            print(f"eco: FAIL, no proof of the changed netlist, see {options.proof}/proof.log")
            return 1
        print(f"eco: proved equal at {outputs} endpoints over {inputs} cut points")
    return 0


def command_prove(options):
    cells = load_cells(options)
    print(f"eco proof: {options.netlist} against {options.reference}")
    reference = Design(options.reference, cells, options.seed)
    design = Design(options.netlist, cells, options.seed)
    differ = compare(reference, design)
    for key, what in differ[:10]:
        print(f"eco proof: FAIL endpoint {'/'.join(key[1:])} {what}")
    if differ:
        print(f"eco proof: {len(differ)} endpoints differ in simulation")
    else:
        print(f"eco proof: {len(reference.endpoints())} endpoints simulate equal")
    proved, outputs, inputs = prove(reference, design, Path(options.work), options)
    if not proved or differ:
        print(f"eco proof: FAIL, {'no proof' if not proved else 'proved but simulated apart'}, see {options.work}/proof.log")
        return 1
    print(f"eco proof: PASS, {outputs} endpoints proved equal over {inputs} cut points")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", action="append", required=True, help="cell and memory models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, default=WORDS, help="64-pattern words in each signature")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    commands = parser.add_subparsers(dest="command", required=True)
    match = commands.add_parser("match", help="cells and pins that carry the new netlist's change into the routed one")
    match.add_argument("--before", required=True, help="routed netlist")
    match.add_argument("--after", required=True, help="synthesized netlist of the new revision")
    match.add_argument("--tcl", required=True, help="change to write, as Tcl lists")
    match.add_argument("--inverter", default="INVx1_ASAP7_75t_SL")
    match.add_argument("--or-cell", default="OR2x2_ASAP7_75t_SL")
    match.add_argument("--and-cell", default="AND2x2_ASAP7_75t_SL")
    match.add_argument("--proof", help="folder of the proof of the changed netlist")
    check = commands.add_parser("prove", help="prove a netlist equal to the reference at every endpoint")
    check.add_argument("--reference", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--work", required=True)
    options = parser.parse_args()
    set_words(options.words)
    try:
        status = command_match(options) if options.command == "match" else command_prove(options)
    except NetlistError as error:
        print(f"eco: FAIL, {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
