#!/usr/bin/env python3
"""Functional change mapped onto spare cells"""

import argparse
import itertools
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones  # noqa: E402
from eco_cones import (CONSTANTS, TEST_INPUTS, Change, Design, Loaded, compare, matches_any, prove,  # noqa: E402
                       read_cells, set_words)
from netlist import Instance, Module, Netlist, NetlistError, read_modules  # noqa: E402

# Revision B's change search leaves the spare cells out; this one maps onto them, so it must see them
eco_cones.SPARE = re.compile(r"(?!)")

CLOCK_PORT = "clk"
TIE_LOW = "TIELO"
TIE_HIGH = "TIEHI"

# Rounds of mapping and proof, each failed proof adding its pattern to the signatures
MAX_ROUNDS = 20

# Cells around an endpoint, in both netlists, whose routed nets may stand in for its new logic, and the
# pairs of them that a search of three gates tries against each other
LOCAL_DEPTH = 8
LOCAL_PAIRS = 400
LOCAL_LEAVES = 40

# Gates that a chain over shallower routed nets may add to the cheapest chain
COVER_EXTRA = 0

# Most cells of the new netlist that the other side of the old data input may take
AFTER_LIMIT = 40

# Patterns near each failed proof's own and near each pattern on which an endpoint changes, the share of
# cut points that each flips, and the changing patterns taken for each endpoint
NEIGHBOURS = 64
FLIP = 1 / 32
SEEDS = 4

# Passes of moves and swaps over the gates' spares, and the logic depth that doubles the weight of a
# net's wire, so that late nets get the shorter wires
IMPROVE_PASSES = 20
DEPTH_SCALE = 8

# Delay of a level of routed logic at the slow corner (ps), and the time that the cone's constraints
# leave after the latest input
LEVEL_DELAY = 45
CONE_BUDGET = 150

# Estimated delay of a level of routed logic and of a spare gate, in microns of new wire, and the weight
# of the endpoints' arrivals against the total wire in the spares' assignment
PATH_LEVEL = 8
PATH_GATE = 6
PATH_WEIGHT = 4

# A spare gate that taps a routed net driven more weakly than a buffer (drive 2) further than LONG_NET
# from its pins adds that much again, times this weight, to the estimated wire, since the longer net
# then breaks the slew limit for all its loads
WEAK_DRIVE = 2
WEAK_TAP_WEIGHT = 10

# New nets longer than this, in microns, are driven by a spare buffer within BUFFER_REACH of their gate
LONG_NET = 20
BUFFER_REACH = 4

# A routed net with more loads than this pulls a spare towards its driver alone
FEW_LOADS = 4

# Levels of a changed endpoint's old cone, along nets of one load, whose cells' input pins may take the
# change instead of the endpoint, and the most gates that such a change may add
SUBSTITUTE_DEPTH = 1
SUBSTITUTE_GATES = 4


class Shortage(Exception):
    """Too few free spares of a master and of the masters that can stand in for it"""


def truth_table(cell, inputs, tied):
    """Output bits of a single-output cell over every value of the given inputs, the others at their tie"""
    rows = 1 << len(inputs)
    values = {}
    for index, pin in enumerate(inputs):
        values[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
    for pin, value in tied.items():
        values[pin] = value * ((1 << rows) - 1)
    output = cell.evaluate(values)[cell.outputs[0]]
    return output & ((1 << rows) - 1)


def emulations(cells, masters, kinds):
    """{(master, spare kind): {pin: spare pin}} where a spare of that kind, a master with the tie values of
    its inputs, does what the master does with its other inputs left on their ties"""
    result = {}
    for master in masters:
        cell = cells[master]
        if len(cell.outputs) != 1:
            continue
        target = truth_table(cell, cell.inputs, {})
        for kind in kinds:
            spare_master, ties = kind
            spare = cells[spare_master]
            if len(spare.outputs) != 1 or len(spare.inputs) < len(cell.inputs):
                continue
            for chosen in itertools.permutations(spare.inputs, len(cell.inputs)):
                tied = {pin: tie for pin, tie in zip(spare.inputs, ties) if pin not in chosen}
                if truth_table(spare, list(chosen), tied) == target:
                    pins = dict(zip(cell.inputs, chosen))
                    pins[cell.outputs[0]] = spare.outputs[0]
                    result[(master, kind)] = pins
                    break
    return result


def read_placement(path):
    """{component: (master, x, y)} of a DEF file in its database units, and the units in a micron"""
    placement = {}
    inside = False
    entry = ""
    units = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        entry += " " + line.strip()
        if not entry.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            name = match.group(1).replace("\\", "")
            placement[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
        entry = ""
    if not placement or units is None:
        raise NetlistError(f"{path} places no component or gives no units")
    return placement, units


class Spares:
    """Spare gates and flops of a routed netlist: combinational cells whose inputs all sit on tie nets and
    whose outputs drive nothing, and flops whose data input is tied low"""

    def __init__(self, design, placement):
        self.design = design
        netlist = design.netlist
        self.tie_nets = {}
        for net, drivers in netlist.drivers.items():
            if len(drivers) == 1 and drivers[0][0] != "port":
                cell = drivers[0][0].cell
                if cell.startswith(TIE_LOW):
                    self.tie_nets[net] = 0
                elif cell.startswith(TIE_HIGH):
                    self.tie_nets[net] = 1
        self.gates = {}
        self.kinds = {}
        self.flops = {}
        for instance in design.module.instances:
            cell = design.cells[instance.cell]
            inputs = [netlist.pins.get((instance.name, pin)) for pin in cell.inputs]
            if cell.combinational:
                outputs = [netlist.pins.get((instance.name, pin)) for pin in cell.outputs]
                if (inputs and all(net in self.tie_nets for net in inputs)
                        and all(net is None or not netlist.loads.get(net) for net in outputs)):
                    self.gates[instance.name] = instance
                    self.kinds[instance.name] = (instance.cell, tuple(self.tie_nets[net] for net in inputs))
            elif "D" in cell.inputs and "QN" in cell.outputs:
                if self.tie_nets.get(netlist.pins.get((instance.name, "D"))) == 0:
                    self.flops[instance.name] = instance
        missing = [name for name in list(self.gates) + list(self.flops) if name not in placement]
        if missing:
            raise NetlistError(f"spare {missing[0]} is not placed in the DEF")
        self.placement = placement
        self.used = set()

    def masters(self):
        return sorted({instance.cell for instance in self.gates.values()})

    def location(self, name):
        return self.placement[name][1:]

    def nearest(self, candidates, points):
        """The free candidate with the least Manhattan distance to all the points, then by name"""
        free = [name for name in candidates if name not in self.used]
        if not free:
            return None

        def cost(name):
            x, y = self.location(name)
            return (sum(abs(x - px) + abs(y - py) for px, py in points), name)
        return min(free, key=cost)


def half_perimeter(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def buffer_master(cells, masters):
    """A spare master that passes its one input through unchanged, if the spares have one"""
    for master in masters:
        cell = cells[master]
        if len(cell.inputs) == 1 and len(cell.outputs) == 1 and truth_table(cell, cell.inputs, {}) == 0b10:
            return master
    return None


def drive(master):
    """Drive strength of a master from its name (x2 is 2, xp5 is 0.5), 0 where the name gives none"""
    found = re.search(r"x(p?)(\d+)_", master)
    if found is None:
        return 0
    return float(f"0.{found.group(2)}") if found.group(1) else float(found.group(2))


def net_points(design, placement, net, skip=(), every_load=False):
    """Places of the cells on a routed net: its driver, and its loads where they are few or all are asked for"""
    points = []
    loads = design.netlist.loads.get(net, [])
    for instance, _ in design.netlist.drivers.get(net, []) + (loads if every_load or len(loads) <= FEW_LOADS else []):
        if instance != "port" and instance.name not in skip and instance.name in placement:
            points.append(placement[instance.name][1:])
    return points


def new_registers(before_modules, after_modules):
    """Flops of the new netlist that the routed one lacks"""
    before = {instance.name for module in before_modules.values() for instance in module.instances}
    result = []
    for module in after_modules.values():
        for instance in module.instances:
            if instance.name not in before and "CLK" in instance.connections:
                result.append(instance)
    return result


def top_module(modules, path):
    tops = [module for module in modules.values() if module.instances]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one module with instances, found {len(tops)}")
    return tops[0]


def register_anchors(module, cells, register):
    """Names of the registers and macros that a new register reads through logic or that it feeds"""
    netlist = Netlist(module, cells)
    anchors = set()
    pending = [netlist.pins[(register.name, "D")]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in netlist.drivers.get(net, []):
            if instance == "port":
                continue
            cell = cells[instance.cell]
            if not cell.combinational:
                anchors.add(instance.name)
                continue
            pending.extend(netlist.pins[(instance.name, pin)] for pin in cell.inputs
                           if (instance.name, pin) in netlist.pins)
    pending = [netlist.pins[(register.name, pin)] for pin in ("QN", "Q") if (register.name, pin) in netlist.pins]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in netlist.loads.get(net, []):
            if instance == "port":
                continue
            cell = cells[instance.cell]
            if not cell.combinational:
                anchors.add(instance.name)
                continue
            pending.extend(netlist.pins[(instance.name, pin)] for pin in cell.outputs
                           if (instance.name, pin) in netlist.pins)
    anchors.discard(register.name)
    return anchors


class Cone:
    """The logic of the changed endpoints that no routed net gives, cut at routed nets. A net without a
    match whose driver reads unmatched nets first tries up to three two-input ANDs and ORs of the routed nets
    near its endpoint, and is otherwise taken as its driver's logic."""

    def __init__(self, change):
        self.change = change
        self.after = change.after
        self.leaves = {}
        self.gates = {}
        self.instances = {}
        self.outputs = {}
        self.sources = {}
        self.substitutes = {}

    def substitute(self, key, pin_key, tree):
        """Carry an endpoint's change at an input pin of its old cone: the pin takes the tree's output"""
        pseudo = f"substitute_{len(self.substitutes)}"
        self.substitutes[key] = pin_key
        self.outputs[pin_key] = pseudo
        self.gates[pseudo] = tree
        self.sources[key] = self.tree_nets(tree)

    def walk(self):
        for key, net in sorted(self.change.changed.items()):
            sources = self.sources.setdefault(key, set())
            if key in self.substitutes:
                pending = sorted(self.tree_after_nets(self.gates[self.outputs[self.substitutes[key]]]))
                net = None
            else:
                self.outputs[key] = net
                pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in self.leaves:
                    if self.leaves[current][0] == "routed":
                        sources.add(self.leaves[current][1])
                    continue
                if current in self.gates:
                    sources.update(self.tree_nets(self.gates[current]))
                    pending.extend(self.tree_after_nets(self.gates[current]))
                    continue
                if current in self.instances:
                    instance = self.instances[current]
                    pending.extend(self.after.netlist.pins[(instance.name, pin)]
                                   for pin in self.after.cells[instance.cell].inputs
                                   if (instance.name, pin) in self.after.netlist.pins)
                    continue
                source = self.after.sources.get(current)
                if source is not None and source[0] == "constant":
                    self.leaves[current] = ("constant", CONSTANTS[current])
                    continue
                found = self.change.match(current)
                if found is not None:
                    self.leaves[current] = ("routed",) + found
                    sources.add(found[0])
                    continue
                if source is not None:
                    raise NetlistError(f"net {current} of {self.after.path} starts at {source} and has no "
                                       f"routed net of its function")
                instance = self.after.netlist.drivers[current][0][0]
                inputs = [self.after.netlist.pins[(instance.name, pin)]
                          for pin in self.after.cells[instance.cell].inputs
                          if (instance.name, pin) in self.after.netlist.pins]
                if not all(self.after.sources.get(other, ("",))[0] == "constant" or other in self.leaves
                           or self.change.match(other) is not None for other in inputs):
                    if current == net:
                        tree = self.endpoint_tree(key, current)
                    else:
                        tree = self.cheapest(key, current, self.after.values[current], self.after.values[current])[0]
                    if tree is not None:
                        self.gates[current] = tree
                        seen.discard(current)
                        pending.append(current)
                        continue
                self.instances[current] = instance
                seen.discard(current)
                pending.append(current)

    def local_candidates(self, key, net):
        """(value, (routed net, inverted)) of the routed nets near an endpoint: the routed matches of the new
        netlist's nets within LOCAL_DEPTH cells of it, and the routed netlist's own nets as near its old
        data input, each also inverted"""
        mask = eco_cones.MASK
        before = self.change.before
        nets = set()
        frontier = [net]
        for _ in range(LOCAL_DEPTH):
            following = []
            for current in frontier:
                found = self.change.match(current)
                if found is not None:
                    nets.add(found[0])
                drivers = self.after.netlist.drivers.get(current, [])
                if self.after.source(current) is None and drivers:
                    instance = drivers[0][0]
                    following += [self.after.netlist.pins[(instance.name, pin)]
                                  for pin in self.after.cells[instance.cell].inputs
                                  if (instance.name, pin) in self.after.netlist.pins]
            frontier = following
        old = before.endpoints().get(key)
        frontier = [old] if old is not None else []
        for _ in range(LOCAL_DEPTH):
            following = []
            for current in frontier:
                if current in before.values and before.netlist.drivers.get(current):
                    nets.add(current)
                if before.source(current) is None and before.netlist.drivers.get(current):
                    instance = before.netlist.drivers[current][0][0]
                    following += [before.netlist.pins[(instance.name, pin)]
                                  for pin in before.cells[instance.cell].inputs
                                  if (instance.name, pin) in before.netlist.pins]
            frontier = following
        result = {}
        for routed in sorted(nets):
            value = before.values.get(routed)
            if value is None or value in (0, mask) or routed in CONSTANTS:
                continue
            result.setdefault(value, (routed, False))
            result.setdefault(value ^ mask, (routed, True))
        return result

    def find(self, low, high, leaves, most=3):
        """The smallest tree of at most three two-input ANDs and ORs over the leaves whose value lies
        between low and high, with its gate count"""
        mask = eco_cones.MASK

        def fits(value, lower, upper):
            return value & lower == lower and value & ~upper & mask == 0

        items = list(leaves.items())
        for value, leaf in items:
            if fits(value, low, high):
                return leaf, 0
        if most == 0:
            return None, None
        pairs = {}
        for index, (first, first_leaf) in enumerate(items):
            for second, second_leaf in items[index + 1:]:
                pairs.setdefault(first & second, ("and", first_leaf, second_leaf))
                pairs.setdefault(first | second, ("or", first_leaf, second_leaf))
        for value, tree in pairs.items():
            if fits(value, low, high):
                return tree, 1
        if most == 1:
            return None, None

        # Two gates: a leaf with a pair
        inside = [(value, tree) for value, tree in pairs.items() if value & ~high & mask == 0]
        around = [(value, tree) for value, tree in pairs.items() if value & low == low]
        ones = lambda value: bin(value).count("1")  # noqa: E731
        small = sorted([(value, leaf) for value, leaf in items if value & ~high & mask == 0 and value & low],
                       key=lambda item: -ones(item[0] & low))[:LOCAL_LEAVES]
        large = sorted([(value, leaf) for value, leaf in items if value & low == low],
                       key=lambda item: ones(item[0] & ~high & mask))[:LOCAL_LEAVES]
        for value, leaf in small:
            residue = low & ~value & mask
            for other, tree in inside:
                if other & residue == residue:
                    return ("or", leaf, tree), 2
        for value, leaf in large:
            outside = high | (~value & mask)
            for other, tree in around:
                if other & ~outside & mask == 0:
                    return ("and", leaf, tree), 2
        if most == 2:
            return None, None

        # Three gates: two pairs
        inside = sorted(inside, key=lambda item: -ones(item[0] & low))[:LOCAL_PAIRS]
        around = sorted(around, key=lambda item: ones(item[0] & ~high & mask))[:LOCAL_PAIRS]
        for index, (value, tree) in enumerate(inside):
            residue = low & ~value & mask
            for other, other_tree in inside[index:]:
                if other & residue == residue:
                    return ("or", tree, other_tree), 3
        for index, (value, tree) in enumerate(around):
            outside = high | (~value & mask)
            for other, other_tree in around[index:]:
                if other & ~outside & mask == 0:
                    return ("and", tree, other_tree), 3
        return None, None

    def every_candidate(self):
        """(value, (routed net, inverted)) of every routed signature and its complement"""
        if not hasattr(self, "_every"):
            mask = eco_cones.MASK
            result = []
            for value, nets in self.change.index.items():
                net = self.change.candidate(nets)
                if net is None or value in (0, mask):
                    continue
                result.append((value, (net, False)))
                result.append((value ^ mask, (net, True)))
            self._every = result
        return self._every

    def cover(self, low, high, most, allowed=None):
        """A chain of ANDs of routed nets that each hold wherever low does, or of ORs of routed nets that
        each lie inside high, taken greedily, whose value lies between low and high, with its gate count.
        allowed, where given, picks the routed nets that the chain may take."""
        mask = eco_cones.MASK
        best, cost, depth = None, None, None
        depths = self.change.before.depths
        candidates = [item for item in self.every_candidate() if allowed is None or allowed(item[1][0])]
        for kind in ("and", "or"):
            if kind == "and":
                pool = [(value, leaf) for value, leaf in candidates if value & low == low]
            else:
                pool = [(value, leaf) for value, leaf in candidates if value & ~high & mask == 0]
            tree, gates = self.chain(kind, pool, low, high, most)
            if tree is None:
                continue

            # Keep the shallowest chain of no more gates than COVER_EXTRA allows, since a deep routed net switches
            # late and the new logic only adds to it
            for limit in sorted({depths.get(leaf[0], 0) for _, leaf in pool}):
                if depth is not None and limit >= depth:
                    break
                shallow = [item for item in pool if depths.get(item[1][0], 0) <= limit]
                tree, shallow_gates = self.chain(kind, shallow, low, high, min(most, gates + COVER_EXTRA))
                if tree is not None:
                    best, cost, depth = tree, shallow_gates, limit
                    break
        return best, cost

    def chain(self, kind, pool, low, high, most):
        """Greedy chain of one kind over the pool, with its gate count, or None"""
        mask = eco_cones.MASK
        depths = self.change.before.depths
        result = mask if kind == "and" else 0
        chosen = []
        while len(chosen) <= most + 1:
            left = result & ~high & mask if kind == "and" else low & ~result
            if not left:
                break
            if kind == "and":
                value, leaf = min(pool, key=lambda item: ((result & item[0] & ~high & mask).bit_count(),
                                                          depths.get(item[1][0], 0), item[1]),
                                  default=(None, None))
                if value is None or (result & value & ~high & mask) == left:
                    chosen = None
                    break
                result &= value
            else:
                value, leaf = max(pool, key=lambda item: ((left & item[0]).bit_count(),
                                                          -depths.get(item[1][0], 0)),
                                  default=(None, None))
                if value is None or not left & value:
                    chosen = None
                    break
                result |= value
            chosen.append(leaf)
        if not chosen or len(chosen) > most + 1 or result & low != low or result & ~high & mask:
            return None, None
        tree = chosen[0]
        for leaf in chosen[1:]:
            tree = (kind, leaf, tree)
        return tree, len(chosen) - 1

    def cheapest(self, key, net, low, high):
        """The cheaper of a small tree over nearby routed nets and a greedy chain over all of them"""
        best, cost = self.find(low, high, self.local_candidates(key, net))
        limit = cost if cost is not None else self.cone_size(net, AFTER_LIMIT)
        tree, gates = self.cover(low, high, limit - 1)
        if tree is not None and (cost is None or gates < cost):
            best, cost = tree, gates
        return best, cost

    def endpoint_tree(self, key, net):
        """The cheapest of: the new function from the nearby routed nets, or the old data input ORed or
        ANDed with such a function"""
        mask = eco_cones.MASK
        value = self.after.values[net]
        leaves = self.local_candidates(key, net)
        best, cost = self.cheapest(key, net, value, value)
        if best is None:
            cost = self.cone_size(net, AFTER_LIMIT)
        old_net = self.change.before.endpoints().get(key)
        old = self.change.before.values.get(old_net)
        if old is None or old_net in CONSTANTS or old in (0, mask):
            return best
        for kind, low, high in (("or", value & ~old & mask, value), ("and", value, value | (~old & mask))):
            if (kind == "or" and old & ~value & mask) or (kind == "and" and value & ~old & mask):
                continue
            most = 2 if cost is None else cost - 2
            if most >= 0:
                tree, gates = self.find(low, high, leaves, most)
                if tree is not None:
                    best, cost = (kind, (old_net, False), tree), gates + 1
            tree, gates = self.cover(low, high, cost - 2)
            if tree is not None and gates + 1 < cost:
                best, cost = (kind, (old_net, False), tree), gates + 1

            # The other side may be a net of the new netlist, built from its own cone
            for other in sorted(self.change.fanin(net)):
                other_value = self.after.values[other]
                for inverted in (False, True):
                    candidate = other_value ^ mask if inverted else other_value
                    if candidate & low != low or candidate & ~high & mask:
                        continue
                    size = self.cone_size(other, AFTER_LIMIT) + 1 + inverted
                    if cost is None or size < cost:
                        best, cost = (kind, (old_net, False), ("after", other, inverted)), size
        return best

    def tree_nets(self, tree):
        """Routed nets of a tree"""
        if tree[0] in ("and", "or"):
            return self.tree_nets(tree[1]) | self.tree_nets(tree[2])
        if tree[0] == "after":
            return set()
        return {tree[0]}

    def tree_after_nets(self, tree):
        """Nets of the new netlist that a tree takes as they are, to be built from their own cones"""
        if tree[0] in ("and", "or"):
            return self.tree_after_nets(tree[1]) | self.tree_after_nets(tree[2])
        if tree[0] == "after":
            return {tree[1]}
        return set()

    def cone_size(self, net, limit):
        """Two-input gates, about, that a net's cone takes down to routed nets: each cell of the new
        netlist counts one less than its inputs. The count stops past the limit."""
        seen = set()
        pending = [net]
        cells = set()
        size = 0
        while pending and size <= limit:
            current = pending.pop()
            if current in seen or current in self.leaves or self.after.source(current) is not None:
                continue
            seen.add(current)
            if current != net and self.change.match(current) is not None:
                continue
            instance = self.after.netlist.drivers[current][0][0]
            if instance.name in cells:
                continue
            cells.add(instance.name)
            inputs = [pin for pin in self.after.cells[instance.cell].inputs if (instance.name, pin) in self.after.netlist.pins]
            size += max(1, len(inputs) - 1)
            pending.extend(self.after.netlist.pins[(instance.name, pin)] for pin in inputs)
        return size

    def routed_inputs(self):
        nets = {leaf[1] for leaf in self.leaves.values() if leaf[0] == "routed"}
        for tree in self.gates.values():
            nets |= self.tree_nets(tree)
        return sorted(nets)

    def verilog(self, name):
        """The cone as a module of plain logic, with each routed net an input and each endpoint an output"""
        inputs = self.routed_inputs()
        ports = {net: f"in_{index}" for index, net in enumerate(inputs)}
        outputs = {key: f"out_{index}" for index, key in enumerate(sorted(self.outputs))}
        lines = [f"module {name} ("]
        lines.append(",\n".join([f"  input {ports[net]}" for net in inputs] +
                                [f"  output {outputs[key]}" for key in sorted(self.outputs)]))
        lines.append(");")
        wires = {}

        def wire(net):
            if net not in wires:
                wires[net] = f"w_{len(wires)}"
                lines.append(f"  wire {wires[net]};")
            return wires[net]

        def routed(found):
            net, inverted = found
            return f"{'~' if inverted else ''}{ports[net]}"

        for net, leaf in sorted(self.leaves.items()):
            if leaf[0] == "constant":
                lines.append(f"  assign {wire(net)} = 1'b{leaf[1]};")
            else:
                lines.append(f"  assign {wire(net)} = {routed(leaf[1:])};")
        def expression(tree):
            if tree[0] == "after":
                return f"{'~' if tree[2] else ''}{wire(tree[1])}"
            if tree[0] in ("and", "or"):
                return f"({expression(tree[1])} {'&' if tree[0] == 'and' else '|'} {expression(tree[2])})"
            return routed(tree)

        for net, tree in sorted(self.gates.items()):
            lines.append(f"  assign {wire(net)} = {expression(tree)};")
        operators = {"and": "&", "nand": "&", "or": "|", "nor": "|", "xor": "^", "xnor": "^"}
        done = set()
        for net, instance in sorted(self.instances.items()):
            if instance.name in done:
                continue
            done.add(instance.name)
            cell = self.after.cells[instance.cell]
            local = {}
            for pin in cell.inputs:
                local[pin] = wire(self.after.netlist.pins.get((instance.name, pin), "1'b0"))
            for pin in cell.outputs:
                output = self.after.netlist.pins.get((instance.name, pin))
                local[pin] = wire(output) if output is not None else wire(f"{instance.name}/{pin}")
            for kind, output, gate_inputs in cell.gates:
                for signal in [output] + gate_inputs:
                    if signal not in local and signal not in CONSTANTS:
                        local[signal] = wire(f"{instance.name}/{signal}")
                terms = [local.get(signal, signal) for signal in gate_inputs]
                expression = terms[0] if kind in ("not", "buf") else f" {operators[kind]} ".join(terms)
                if kind in ("nand", "nor", "xnor", "not"):
                    expression = f"~({expression})"
                lines.append(f"  assign {local[output]} = {expression};")
        for key in sorted(self.outputs):
            lines.append(f"  assign {outputs[key]} = {wire(self.outputs[key])};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n", ports, outputs


class Mapping:
    """The mapped cone on spare cells: which spare takes each gate, and every pin that moves"""

    def __init__(self, before, spares, placement, change, mapped, ports, outputs, stand_ins, units, arrivals=None):
        self.arrivals = arrivals or {}
        self.stand_ins = stand_ins
        self.units = units
        self.pin_maps = {}
        self.before = before
        self.spares = spares
        self.placement = placement
        self.change = change
        self.mapped = mapped
        self.inputs = {port: net for net, port in ports.items()}
        self.outputs = {port: key for key, port in outputs.items()}
        self.netlist = Netlist(mapped, before.cells)
        self.assigned = {}
        self.owner = {}
        self.mapped_cells = {}

    def routed(self, net):
        """The routed net that a net of the mapped cone is, if it is one"""
        if net in self.inputs:
            return self.inputs[net]
        return None

    def endpoints_of(self, net):
        return [self.outputs[load[1]] for load in self.netlist.loads.get(net, []) if load[0] == "port"]

    def assign(self):
        """Give each mapped gate the free spare of its master nearest to the cells that it connects to,
        taking first the gates with the most placed neighbours"""
        pending = list(self.mapped.instances)
        while pending:
            ranked = []
            for instance in pending:
                points = self.points(instance)
                ranked.append((-len(points), instance.name, instance, points))
            ranked.sort(key=lambda item: item[:2])
            _, _, instance, points = ranked[0]
            if not points:
                raise NetlistError(f"mapped gate {instance.name} connects to no placed cell")
            exact = [name for name, spare in self.spares.gates.items() if spare.cell == instance.cell]
            spare = self.spares.nearest(exact, points)
            if spare is None:
                others = [name for name, spare in self.spares.gates.items()
                          if spare.cell != instance.cell and (instance.cell, self.spares.kinds[name]) in self.stand_ins]
                spare = self.spares.nearest(others, points)
            if spare is None:
                raise Shortage(instance.cell)
            self.spares.used.add(spare)
            self.assigned[instance.name] = spare
            self.owner[spare] = instance.name
            self.mapped_cells[instance.name] = instance.cell
            self.pin_maps[instance.name] = self.stand_ins[(instance.cell, self.spares.kinds[spare])]
            pending.remove(instance)

    def cost(self, names=None):
        """Estimated wire of the nets of the given gates (all by default): a new net's half perimeter,
        and for a routed net the distance from each spare on it to the nearest pin that it has now"""
        if names is None:
            nets = set(self.net_pins)
        else:
            nets = set()
            for name in names:
                nets.update(self.gate_nets[name])
        total = 0
        for net in nets:
            points = [self.spares.location(self.assigned[name]) for name in self.net_pins[net]]
            anchors = self.anchors.get(net)
            length = 0
            if anchors is not None:
                for x, y in points:
                    tap = min(abs(x - ax) + abs(y - ay) for ax, ay in anchors)
                    if net in self.weak and tap > LONG_NET * self.units:
                        tap += (tap - LONG_NET * self.units) * WEAK_TAP_WEIGHT
                    length += tap
            else:
                points += self.fixed.get(net, [])
                if points:
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    length = max(xs) - min(xs) + max(ys) - min(ys)
            total += length * self.weights.get(net, 1)
        return total

    def arrival_depths(self):
        """Logic depth at which each net of the mapped cone switches: a routed net's own depth in the
        routed netlist, a new one's one more than its gate's latest input"""
        depths = {}
        for port, routed in self.inputs.items():
            depths[self.netlist.net(port)] = self.before.depths.get(routed, 0)
        for _ in range(len(self.mapped.instances)):
            for instance in self.mapped.instances:
                cell = self.before.cells[instance.cell]
                inputs = [self.netlist.pins.get((instance.name, pin)) for pin in cell.inputs]
                depth = 1 + max([depths.get(net, 0) for net in inputs if net is not None], default=0)
                for pin in cell.outputs:
                    net = self.netlist.pins.get((instance.name, pin))
                    if net is not None:
                        depths[net] = depth
        return depths

    def path_cost(self):
        """Sum over the endpoints of the latest arrival, in wire lengths: a routed net switches at its
        arrival in the base, at PATH_LEVEL for each LEVEL_DELAY (or for each level of its depth where the
        base gives no arrival), and reaches a tap along its own wire from its driver, each gate adds
        PATH_GATE, and each new wire its length from driver to load, so that a path that crosses between
        clusters twice costs twice"""
        level, gate_delay = PATH_LEVEL * self.units, PATH_GATE * self.units
        depths = self.before.depths
        arrivals = {}

        def distance(first, second):
            return abs(first[0] - second[0]) + abs(first[1] - second[1])

        def routed_arrival(routed):
            if routed in self.arrivals:
                return self.arrivals[routed] / LEVEL_DELAY * level
            return depths.get(routed, 0) * level

        def arrival(net, place):
            routed = self.routed(net)
            if routed is not None:
                anchors = self.anchors.get(net) or [place]
                source = self.sources.get(net)
                if source is None:
                    return routed_arrival(routed) + min(distance(place, anchor) for anchor in anchors)
                return routed_arrival(routed) + min(distance(source, anchor) + distance(anchor, place)
                                                    for anchor in anchors)
            drivers = [driver for driver, _ in self.netlist.drivers.get(net, []) if driver != "port"]
            if not drivers:
                return 0
            driver = drivers[0]
            source = self.spares.location(self.assigned[driver.name])
            if driver.name not in arrivals:
                arrivals[driver.name] = 0
                cell = self.before.cells[driver.cell]
                inputs = [self.netlist.pins.get((driver.name, pin)) for pin in cell.inputs]
                arrivals[driver.name] = gate_delay + max(
                    [arrival(other, source) for other in inputs if other is not None and other not in CONSTANTS],
                    default=0)
            return arrivals[driver.name] + distance(source, place)

        total = 0
        for port, key in self.outputs.items():
            total += arrival(self.netlist.net(port), self.placement[key[1]][1:])
        return total

    def total_cost(self):
        return self.cost() + PATH_WEIGHT * self.path_cost()

    def improve(self):
        """Move gates to other free spares, or swap them, while the estimated wire, weighted by each net's
        logic depth, and the endpoints' estimated arrivals shrink"""
        self.weights = {}
        self.net_pins = {}
        self.gate_nets = {}
        self.anchors = {}
        self.sources = {}
        self.weak = set()
        self.fixed = {}
        for instance in self.mapped.instances:
            cell = self.before.cells[instance.cell]
            for pin in cell.inputs + cell.outputs:
                net = self.netlist.pins.get((instance.name, pin))
                if net is None or net in CONSTANTS:
                    continue
                self.net_pins.setdefault(net, []).append(instance.name)
                self.gate_nets.setdefault(instance.name, set()).add(net)
                routed = self.routed(net)
                if routed is not None and net not in self.anchors:
                    self.anchors[net] = net_points(self.before, self.placement, routed, skip=set(self.spares.gates),
                                                   every_load=True) or [(0, 0)]
                    drivers = [instance for instance, _ in self.before.netlist.drivers.get(routed, [])
                               if instance != "port" and instance.name in self.placement]
                    if drivers:
                        self.sources[net] = self.placement[drivers[0].name][1:]
                    if not drivers or drive(drivers[0].cell) < WEAK_DRIVE:
                        self.weak.add(net)
                for key in self.endpoints_of(net):
                    self.fixed.setdefault(net, []).append(self.placement[key[1]][1:])
        self.weights = {net: 1 + depth / DEPTH_SCALE for net, depth in self.arrival_depths().items()}
        start = self.cost()
        names = sorted(self.assigned)
        for _ in range(IMPROVE_PASSES):
            better = False
            for name in names:
                master = self.mapped_cells[name]
                current = self.total_cost()
                best = (0, None, None)
                for spare, instance in self.spares.gates.items():
                    if (master, self.spares.kinds[spare]) not in self.stand_ins:
                        continue
                    if spare not in self.spares.used:
                        old = self.assigned[name]
                        self.assigned[name] = spare
                        delta = self.total_cost() - current
                        self.assigned[name] = old
                        if delta < best[0]:
                            best = (delta, spare, None)
                    else:
                        other = self.owner.get(spare)
                        if other is None or other == name or \
                                (self.mapped_cells[other], self.spares.kinds[self.assigned[name]]) \
                                not in self.stand_ins:
                            continue
                        self.assigned[name], self.assigned[other] = self.assigned[other], self.assigned[name]
                        delta = self.total_cost() - current
                        self.assigned[name], self.assigned[other] = self.assigned[other], self.assigned[name]
                        if delta < best[0]:
                            best = (delta, spare, other)
                delta, spare, other = best
                if spare is None:
                    continue
                better = True
                if other is None:
                    self.spares.used.discard(self.assigned[name])
                    del self.owner[self.assigned[name]]
                    self.spares.used.add(spare)
                    self.assigned[name] = spare
                    self.owner[spare] = name
                else:
                    self.assigned[name], self.assigned[other] = self.assigned[other], self.assigned[name]
                    self.owner[self.assigned[name]] = name
                    self.owner[self.assigned[other]] = other
            if not better:
                break
        for name in names:
            self.pin_maps[name] = self.stand_ins[(self.mapped_cells[name], self.spares.kinds[self.assigned[name]])]
        return start, self.cost()

    def buffer_long_nets(self, buffer_master, limit, reach):
        """Drive each new net longer than the limit from a free spare buffer within reach of its gate,
        since a spare gate is weak beside a buffer. A gate of at least a buffer's drive that stands in for
        it (an OR2x2 with its other input on the tie) counts as one; weaker stand-ins do not. Return how
        many nets took one."""
        strength = drive(buffer_master)
        kinds = {kind for master, kind in self.stand_ins if master == buffer_master and drive(kind[0]) >= strength}
        long_nets = []
        for instance in self.mapped.instances:
            cell = self.before.cells[instance.cell]
            for pin in cell.outputs:
                net = self.netlist.pins.get((instance.name, pin))
                if net is None:
                    continue
                source = self.spares.location(self.assigned[instance.name])
                sinks = [self.spares.location(self.assigned[load.name])
                         for load, _ in self.netlist.loads.get(net, []) if load != "port"]
                sinks += [self.placement[key[1]][1:] for key in self.endpoints_of(net)]
                if sinks and half_perimeter([source] + sinks) > limit:
                    long_nets.append((-half_perimeter([source] + sinks), net, instance, source))

        # Take the longest nets first, since they lose most to a weak driver
        count = 0
        for _, net, instance, source in sorted(long_nets, key=lambda item: item[:2]):
            candidates = [name for name, spare in self.spares.gates.items() if name not in self.spares.used
                          and self.spares.kinds[name] in kinds
                          and half_perimeter([source, self.spares.location(name)]) <= reach]
            if not candidates:
                continue
            spare = min(candidates, key=lambda name: (self.spares.gates[name].cell != buffer_master,
                                                      half_perimeter([source, self.spares.location(name)]), name))
            wire = f"{net}_to_buffer"
            for connection_pin, bits in instance.connections.items():
                instance.connections[connection_pin] = [wire if bit == net else bit for bit in bits]
            buffer_cell = self.before.cells[buffer_master]
            buffer = Instance(buffer_master, f"buffer_{len(self.mapped.instances)}")
            buffer.connections = {buffer_cell.inputs[0]: [wire], buffer_cell.outputs[0]: [net]}
            self.mapped.instances.append(buffer)
            self.netlist = Netlist(self.mapped, self.before.cells)
            self.spares.used.add(spare)
            self.assigned[buffer.name] = spare
            self.owner[spare] = buffer.name
            self.mapped_cells[buffer.name] = buffer_master
            self.pin_maps[buffer.name] = self.stand_ins[(buffer_master, self.spares.kinds[spare])]
            count += 1
        return count

    def buffer_flop_outputs(self, buffer_master, limit, reach, flops):
        """Drive the gates that read a new register's spare flop from a free spare buffer beside the flop
        where they lie further than the limit from it, since the flop's output is weaker than a buffer and
        already carries its scan wire. Return how many outputs took one."""
        strength = drive(buffer_master)
        kinds = {kind for master, kind in self.stand_ins if master == buffer_master and drive(kind[0]) >= strength}
        count = 0
        for port, routed in sorted(self.inputs.items()):
            drivers = self.before.netlist.drivers.get(routed, [])
            if not drivers or drivers[0][0] == "port" or drivers[0][0].name not in flops:
                continue
            net = self.netlist.net(port)
            loads = [load for load, _ in self.netlist.loads.get(net, []) if load != "port"]
            if not loads or self.endpoints_of(net):
                continue
            source = self.spares.location(drivers[0][0].name)
            sinks = [self.spares.location(self.assigned[load.name]) for load in loads]
            if half_perimeter([source] + sinks) <= limit:
                continue
            candidates = [name for name, spare in self.spares.gates.items() if name not in self.spares.used
                          and self.spares.kinds[name] in kinds
                          and half_perimeter([source, self.spares.location(name)]) <= reach]
            if not candidates:
                continue
            spare = min(candidates, key=lambda name: (self.spares.gates[name].cell != buffer_master,
                                                      half_perimeter([source, self.spares.location(name)]), name))
            wire = f"{port}_buffered"
            for load in loads:
                for connection_pin, bits in load.connections.items():
                    load.connections[connection_pin] = [wire if bit == net else bit for bit in bits]
            buffer_cell = self.before.cells[buffer_master]
            buffer = Instance(buffer_master, f"buffer_{len(self.mapped.instances)}")
            buffer.connections = {buffer_cell.inputs[0]: [net], buffer_cell.outputs[0]: [wire]}
            self.mapped.instances.append(buffer)
            self.netlist = Netlist(self.mapped, self.before.cells)
            self.spares.used.add(spare)
            self.assigned[buffer.name] = spare
            self.owner[spare] = buffer.name
            self.mapped_cells[buffer.name] = buffer_master
            self.pin_maps[buffer.name] = self.stand_ins[(buffer_master, self.spares.kinds[spare])]
            count += 1
        return count

    def points(self, instance):
        cell = self.before.cells[instance.cell]
        points = []
        for pin in cell.inputs + cell.outputs:
            net = self.netlist.pins.get((instance.name, pin))
            if net is None:
                continue
            routed = self.routed(net)
            if routed is not None:
                points += net_points(self.before, self.placement, routed, skip=set(self.spares.gates))
            for key in self.endpoints_of(net):
                points.append(self.placement[key[1]][1:])
            for other, _ in self.netlist.drivers.get(net, []) + self.netlist.loads.get(net, []):
                if other != "port" and other is not instance and other.name in self.assigned:
                    points.append(self.spares.location(self.assigned[other.name]))
        return points

    def net_name(self, net):
        """Routed net, constant tie net or new net of a net of the mapped cone"""
        routed = self.routed(net)
        if routed is not None:
            return routed
        if net in CONSTANTS:
            return net
        for instance, pin in self.netlist.drivers.get(net, []):
            if instance != "port":
                return f"eco_{self.assigned[instance.name]}_{self.pin_maps[instance.name][pin]}"
        raise NetlistError(f"net {net} of the mapped cone has no driver")

    def pin_changes(self):
        """(instance, pin, old net, new net) of every spare pin and endpoint pin that moves"""
        changes = []
        before_pins = self.before.netlist.pins
        for instance in self.mapped.instances:
            spare = self.assigned[instance.name]
            pin_map = self.pin_maps[instance.name]
            cell = self.before.cells[instance.cell]
            for pin in cell.inputs:
                spare_pin = pin_map[pin]
                old = before_pins.get((spare, spare_pin))
                net = self.netlist.pins.get((instance.name, pin))
                if net is None:
                    continue
                new = self.net_name(net)
                if new in CONSTANTS:
                    if self.spares.tie_nets.get(old) == CONSTANTS[new]:
                        continue
                    raise NetlistError(f"{spare}/{spare_pin} must be {new}, and its tie is not")
                changes.append((spare, spare_pin, old, new))
            for pin in cell.outputs:
                net = self.netlist.pins.get((instance.name, pin))
                if net is not None and (self.netlist.loads.get(net) or self.endpoints_of(net)):
                    spare_pin = pin_map[pin]
                    changes.append((spare, spare_pin, before_pins.get((spare, spare_pin)), self.net_name(net)))
        before_ends = self.before.endpoints()
        for port, key in sorted(self.outputs.items()):
            net = self.netlist.net(port)
            new = self.net_name(net)
            if new in CONSTANTS:
                raise NetlistError(f"endpoint {'/'.join(key[1:])} becomes the constant {new}")
            old = before_ends[key] if key in before_ends else self.before.netlist.pins[(key[1], key[2])]
            changes.append((key[1], key[2], old, new))
        return changes


def plain(name):
    return name[1:] if name.startswith("\\") else name


def patched_module(before, changes):
    """The routed module with the pins moved"""
    patched = Module(before.module.name)
    patched.port_order = before.module.port_order
    patched.directions = before.module.directions
    patched.ranges = before.module.ranges
    patched.assigns = before.module.assigns
    for instance in before.module.instances:
        copy = Instance(instance.cell, instance.name)
        copy.connections = {pin: list(bits) for pin, bits in instance.connections.items()}
        patched.instances.append(copy)
    by_name = {instance.name: instance for instance in patched.instances}
    for name, pin, old, new in changes:
        by_name[name].connections[pin] = [new] if new is not None else []
    return patched


def write_tcl(path, changes, spares_used, registers, ends, before_path, after_path):
    lines = [f"# Spare change written by scripts/spare_map.py from {after_path} onto {before_path}"]
    lines.append("set spare_cells {")
    for name, master, role in spares_used:
        lines.append(f"  {{{{{name}}} {master} {role}}}")
    lines.append("}")
    lines.append("set spare_registers {")
    for register, spare in registers:
        lines.append(f"  {{{{{register}}} {{{spare}}}}}")
    lines.append("}")
    lines.append("set spare_pins {")
    for name, pin, old, new in changes:
        lines.append(f"  {{{{{name}}} {pin} {{{plain(old or '')}}} {{{plain(new)}}}}}")
    lines.append("}")
    lines.append("set spare_ends {")
    for name, pin, sources in ends:
        lines.append(f"  {{{{{name}}} {pin} {{{' '.join('{' + plain(net) + '}' for net in sources)}}}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def rename_registers(module, renames):
    for instance in module.instances:
        if instance.name in renames:
            instance.name = renames[instance.name]


def read_renames(path):
    renames = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            renames[fields[0]] = fields[1]
    return renames


class Patterned(Loaded):
    """A design whose signatures begin with given patterns: bit i of each cut point's value is its value in
    pattern i, where the pattern names it"""

    def __init__(self, module, cells, seed, path, patterns):
        self.patterns = patterns
        super().__init__(module, cells, seed, path)

    def source_value(self, net, source):
        value = super().source_value(net, source)
        if source[0] in ("cut", "port", "undriven") and value not in (0, eco_cones.MASK):
            for index, pattern in enumerate(self.patterns):
                if source in pattern:
                    value = value & ~(1 << index) | (pattern[source] << index)
        return value


def proof_inputs(reference, design):
    """Cut points of a proof, in the order that the proof numbers them"""
    keys = set()
    for item in (reference, design):
        for source in item.sources.values():
            if source[0] in ("cut", "port", "undriven"):
                keys.add(source)
    return sorted(key for key in keys
                  if not (key[0] == "port" and matches_any(key[1], [f"{n}*" for n in TEST_INPUTS])))


def counterexample(log_path, inputs):
    """{cut point: bit} of the pattern on which a failed proof found the netlists apart"""
    text = Path(log_path).read_text()
    match = re.search(r"INPUT:(.*?)OUTPUT:", text, re.S)
    if not match:
        return None
    return {inputs[int(index)]: int(bit) for index, bit in re.findall(r"\bi(\d+) = 1'h([01])", match.group(1))}


def pin_substitutions(cone, key, arrivals):
    """Input pins of the old cone of a changed endpoint that can carry its change as the pin's routed net
    ANDed or ORed with a function of routed nets that switch no later than it, searched down the latest
    input along nets of one load, each as (estimated arrival at the endpoint in ps, (pin key, tree, gates)),
    the earliest first. Only the cells on that chain see the pin's new value, so no other endpoint changes,
    and the function reads no net later than the pin's own, whose path the spares' load would slow."""
    change = cone.change
    before = change.before
    mask = eco_cones.MASK
    new = change.after.values[change.changed[key]]
    end_net = before.endpoints()[key]

    def arrival(net):
        return arrivals.get(net, before.depths.get(net, 0) * LEVEL_DELAY)

    def output_pin(instance, net):
        return next(pin for pin in before.cells[instance.cell].outputs
                    if before.netlist.pins.get((instance.name, pin)) == net)

    def inputs_of(instance):
        return {pin: before.netlist.pins.get((instance.name, pin), "1'b0") for pin in before.cells[instance.cell].inputs}

    def forced(chain, value):
        """Endpoint value with the chain's lowest pin at value, the chain running from the endpoint down"""
        for instance, pin, net in reversed(chain):
            values = {other: before.values[other_net] for other, other_net in inputs_of(instance).items()}
            values[pin] = value
            value = before.cells[instance.cell].evaluate(values)[output_pin(instance, net)]
        return value

    def tree_arrival(tree):
        if tree[0] in ("and", "or"):
            return max(tree_arrival(tree[1]), tree_arrival(tree[2])) + LEVEL_DELAY
        return arrival(tree[0])

    results = []
    leaves = cone.local_candidates(key, change.changed[key])
    chain = []
    net = end_net
    for _ in range(SUBSTITUTE_DEPTH):
        if before.source(net) is not None:
            break
        instance = before.netlist.drivers[net][0][0]
        for pin, pin_net in sorted(inputs_of(instance).items()):
            if pin_net in CONSTANTS or pin_net not in before.values:
                continue
            trial = chain + [(instance, pin, net)]
            low_out, high_out = forced(trial, 0), forced(trial, mask)
            sensitive = low_out ^ high_out
            if ~sensitive & (low_out ^ new) & mask:
                continue
            low = sensitive & ~(new ^ high_out) & mask
            high = mask & ~(sensitive & (new ^ high_out))
            old = before.values[pin_net]
            limit = arrival(pin_net)
            early = {value: leaf for value, leaf in leaves.items() if arrival(leaf[0]) <= limit}
            best = None
            for kind, f_low, f_high in (("and", low, high | (~old & mask)), ("or", low & ~old & mask, high)):
                if (kind == "and" and old & low != low) or (kind == "or" and old & ~high & mask):
                    continue
                for tree, gates in (cone.find(f_low, f_high, early, SUBSTITUTE_GATES - 1),
                                    cone.cover(f_low, f_high, SUBSTITUTE_GATES - 1,
                                               lambda other: arrival(other) <= limit)):
                    if tree is not None and (best is None or gates + 1 < best[2]):
                        substitute = (kind, (pin_net, False), tree)
                        best = (substitute, tree_arrival(substitute), gates + 1)
            # The function may also be a net of the new netlist, built from its own cone
            for other in sorted(change.fanin(change.changed[key])):
                other_value = change.after.values[other]
                for kind, f_low, f_high in (("and", low, high | (~old & mask)), ("or", low & ~old & mask, high)):
                    if (kind == "and" and old & low != low) or (kind == "or" and old & ~high & mask):
                        continue
                    for inverted in (False, True):
                        candidate = other_value ^ mask if inverted else other_value
                        if candidate & f_low != f_low or candidate & ~f_high & mask:
                            continue
                        gates = cone.cone_size(other, AFTER_LIMIT) + 1 + inverted
                        if gates <= AFTER_LIMIT and (best is None or gates < best[2]):
                            # The new cone switches beside the pin's own, and one gate joins them
                            ready = change.after.depths.get(other, 0) * LEVEL_DELAY + inverted * LEVEL_DELAY
                            best = ((kind, (pin_net, False), ("after", other, inverted)),
                                    max(limit, ready) + LEVEL_DELAY, gates)
            if best is not None:
                # The pin's new value, then one level for each cell of the chain up to the endpoint
                estimate = best[1] + len(trial) * LEVEL_DELAY
                results.append((estimate, (("pin", instance.name, pin), best[0], best[2])))
        # Go down the latest input whose net has this cell alone as its load
        single = [(arrival(pin_net), pin, pin_net) for pin, pin_net in inputs_of(instance).items()
                  if pin_net in before.values and before.source(pin_net) is None
                  and len(before.netlist.loads.get(pin_net, [])) == 1]
        if not single:
            break
        _, pin, next_net = max(single)
        chain.append((instance, pin, net))
        net = next_net
    results.sort(key=lambda item: (item[0], item[1][2], item[1][0]))
    return results


def read_arrivals(path):
    """{net: latest arrival in ps} of the base, one net a line"""
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        net, value = line.split()
        arrivals[net] = float(value)
    return arrivals


def write_cone_constraints(path, ports, depths, arrivals):
    """Constraints that time the cone from each routed input's arrival in the base, or from its logic depth
    where the base gives none, so that synthesis puts the late inputs next to the outputs"""
    delays = {port: round(arrivals[net]) if net in arrivals else depths.get(net, 0) * LEVEL_DELAY
              for net, port in ports.items()}
    period = max(delays.values(), default=0) + CONE_BUDGET
    lines = [f"create_clock -name virtual -period {period}"]
    lines += [f"set_input_delay -clock virtual {delay} [get_ports {port}]" for port, delay in sorted(delays.items())]
    lines.append("set_output_delay -clock virtual 0 [get_ports out_*]")
    Path(path).write_text("\n".join(lines) + "\n")


def map_cone(options, work, masters):
    """The cone of work/cone.v mapped onto the given masters by the synthesis command, timed by
    work/cone.sdc"""
    (work / "masters.txt").write_text("\n".join(masters) + "\n")
    command = options.synth.split() + [str(work / "cone.v"), str(work / "masters.txt"), str(work / "mapped.v"),
                                       str(work / "cone.sdc")]
    log_path = work / "map.log"
    (work / "mapped.v").unlink(missing_ok=True)
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (work / "mapped.v").exists():
        raise NetlistError(f"the cone could not be mapped onto {len(masters)} spare kinds, see {log_path}")
    mapped = read_modules(str(work / "mapped.v")).get("spare_cone")
    if mapped is None:
        raise NetlistError(f"{work / 'mapped.v'} has no module spare_cone")
    foreign = sorted({instance.cell for instance in mapped.instances} - set(masters))
    if foreign:
        raise NetlistError(f"the mapped cone uses {', '.join(foreign)}, which no spare is")
    return mapped


def module_copy(path):
    return top_module(read_modules(path), path)


def command_map(options):
    cells = read_cells(options.models)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"spares: reading {options.before} and {options.after}", flush=True)
    placement, units = read_placement(options.def_file)
    arrivals = read_arrivals(options.arrivals) if options.arrivals else {}
    before = Design(options.before, cells, options.seed)
    spares = Spares(before, placement)
    if options.clusters:
        # Keep to the clusters that the base placed for such changes
        allowed = re.compile(options.clusters)
        spares.gates = {name: spare for name, spare in spares.gates.items() if allowed.search(name)}
        spares.kinds = {name: kind for name, kind in spares.kinds.items() if name in spares.gates}
        spares.flops = {name: spare for name, spare in spares.flops.items() if allowed.search(name)}
        print(f"spares: keeping to the cells that match {options.clusters}")
    print(f"spares: {len(spares.gates)} spare gates of {len(spares.masters())} kinds and {len(spares.flops)} "
          f"spare flops in {options.before}")
    for master in spares.masters():
        count = sum(1 for spare in spares.gates.values() if spare.cell == master)
        print(f"spares:   {count} {master}")
    if not spares.gates and not spares.flops:
        raise NetlistError(f"{options.before} has no spare cells")

    # Give each new register the nearest spare flop to what it reads and feeds
    after_modules = read_modules(options.after)
    after_module = top_module(after_modules, options.after)
    renames = {}
    for register in new_registers({before.module.name: before.module}, after_modules):
        cell = cells[register.cell]
        if cell.combinational or "QN" not in cell.outputs:
            raise NetlistError(f"new register {register.name} is a {register.cell}, not a flop with QN like the spares")
        clock = Netlist(after_module, cells).pins.get((register.name, "CLK"))
        if clock != CLOCK_PORT:
            raise NetlistError(f"new register {register.name} is clocked by {clock}, the spare flops by {CLOCK_PORT}")
        anchors = [name for name in register_anchors(after_module, cells, register) if name in placement]
        if not anchors:
            raise NetlistError(f"new register {register.name} reads and feeds no placed cell")
        spare = spares.nearest(list(spares.flops), [placement[name][1:] for name in anchors])
        if spare is None:
            raise NetlistError(f"no spare flop is left for {register.name}")
        spares.used.add(spare)
        renames[register.name] = spare
        print(f"spares: new register {register.name} takes spare flop {spare} "
              f"({spares.flops[spare].cell}), beside {len(anchors)} registers that it reads or feeds")
    (work / "renames.txt").write_text("".join(f"{old} {new}\n" for old, new in renames.items()))
    flops_used = set(spares.used)
    stand_ins = emulations(cells, spares.masters(), set(spares.kinds.values()))
    others = sorted(f"{master} by {kind[0]}" for master, kind in stand_ins if master != kind[0])
    print(f"spares: {len(others)} kinds can stand in for others with their other inputs on their ties"
          f"{', such as ' + others[0] if others else ''}")

    # Map, patch and prove; a failed proof's pattern joins the signatures and the round starts again
    patterns = []
    seeded = set()
    for round_number in range(1, MAX_ROUNDS + 1):
        print(f"spares: round {round_number}, signatures of {eco_cones.WIDTH} patterns, {len(patterns)} of them "
              f"near changes and failed proofs", flush=True)
        before = Patterned(module_copy(options.before), cells, options.seed, options.before, patterns)
        after_module = module_copy(options.after)
        rename_registers(after_module, renames)
        after = Patterned(after_module, cells, options.seed, options.after, patterns)
        spares.design = before
        spares.used = set(flops_used)

        # Cones of the changed endpoints, cut at routed nets
        change = Change(before, after, {})
        change.find_changed()
        if not change.changed:
            raise NetlistError("no endpoint changes")
        clocks = [key for key in change.changed if key[0] == "pin" and key[2] == "CLK"]
        if clocks:
            raise NetlistError(f"the clock of {clocks[0][1]} differs from its register's in {options.after}")
        print(f"spares: {len(change.changed)} endpoints change: "
              f"{', '.join('/'.join(key[1:]) for key in sorted(change.changed))}")

        # Before the first cone of an endpoint, add patterns near those on which it changes, because
        # a change in a rare case (one address, say) leaves too few of them to tell nets apart
        fresh = sorted(key for key in change.changed if key not in seeded)
        if fresh:
            rng = random.Random(f"{options.seed}/seeds/{round_number}")
            before_ends = before.endpoints()
            for key in fresh:
                seeded.add(key)
                differ = after.values[change.changed[key]] ^ before.values[before_ends[key]]
                bits = [bit for bit in range(eco_cones.WIDTH) if differ >> bit & 1][:SEEDS]
                for bit in bits:
                    pattern = {source: value >> bit & 1 for net, source in after.sources.items()
                               if source[0] in ("cut", "port", "undriven")
                               for value in [after.values[net]]}
                    patterns.append(pattern)
                    for _ in range(NEIGHBOURS - 1):
                        patterns.append({source: bit_value ^ (rng.random() < FLIP)
                                         for source, bit_value in pattern.items()})
            print(f"spares: {len(fresh)} endpoints change in few patterns; {len(patterns)} patterns near "
                  f"theirs join the signatures")
            continue
        cone = Cone(change)

        # Carry a change whose old data input switches late at an earlier pin of its old cone, so that the
        # new logic does not stand in series after the latest net
        before_ends = before.endpoints()
        for key in sorted(change.changed):
            if key[0] != "pin" or before_ends[key] in CONSTANTS or before.source(before_ends[key]) is not None:
                continue
            found = pin_substitutions(cone, key, arrivals)
            end_arrival = arrivals.get(before_ends[key], before.depths.get(before_ends[key], 0) * LEVEL_DELAY)
            if not found:
                print(f"spares: no pin of the old cone of {'/'.join(key[1:])} carries its change")
            if found and found[0][0] < end_arrival + LEVEL_DELAY:
                estimate, (pin_key, tree, gates) = found[0]
                cone.substitute(key, pin_key, tree)
                print(f"spares: {'/'.join(key[1:])} takes its change at {'/'.join(pin_key[1:])} with {gates} "
                      f"gates, an estimated {estimate:.0f} ps at the endpoint against {end_arrival:.0f} ps "
                      f"before")
        cone.walk()
        print(f"spares: the cones hold {len(cone.instances)} cells of new logic and {len(cone.gates)} two-input "
              f"gates over {len(cone.routed_inputs())} routed nets")
        text, ports, outputs = cone.verilog("spare_cone")
        (work / "cone.v").write_text(text)
        write_cone_constraints(work / "cone.sdc", ports, before.depths, arrivals)
        mapping = None
        barred = set()
        while mapping is None:
            masters = [master for master in spares.masters() if master not in barred]
            mapped = map_cone(options, work, masters)
            kinds = {}
            for instance in mapped.instances:
                kinds[instance.cell] = kinds.get(instance.cell, 0) + 1
            print(f"spares: the cone maps onto {len(mapped.instances)} gates: "
                  f"{', '.join(f'{count} {master}' for master, count in sorted(kinds.items()))}")
            # Take the nearest free spares, of the master or of one that can stand in for it, then
            # move and swap them while the estimated wire shrinks
            spares.used = set(flops_used)
            mapping = Mapping(before, spares, placement, change, mapped, ports, outputs, stand_ins, units, arrivals)
            try:
                mapping.assign()
                start, end = mapping.improve()
                print(f"spares: estimated wire {start / units:.1f} um as placed nearest, {end / units:.1f} um "
                      f"after moves and swaps")
                master = buffer_master(cells, spares.masters())
                if master is not None:
                    buffers = mapping.buffer_long_nets(master, LONG_NET * units, BUFFER_REACH * units)
                    print(f"spares: {buffers} new nets over {LONG_NET} um driven by a spare buffer beside their gate")
                    buffers = mapping.buffer_flop_outputs(master, LONG_NET * units, BUFFER_REACH * units,
                                                          set(renames.values()))
                    print(f"spares: {buffers} spare flop outputs whose gates lie over {LONG_NET} um away driven "
                          f"by a spare buffer beside the flop")
            except Shortage as shortage:
                master = shortage.args[0]
                if master not in masters or len(masters) == 1:
                    raise NetlistError(f"too few spares for the mapped cone, even without {', '.join(sorted(barred))}")
                barred.add(master)
                mapping = None
                print(f"spares: too few spares can take {master}; mapping again without it")
        changes = mapping.pin_changes()

        # Check the changed netlist against the new one, by fresh patterns and by a proof
        patched = patched_module(before, changes)
        changed = Loaded(patched, cells, options.seed + round_number, "changed netlist")
        reference_module = module_copy(options.after)
        rename_registers(reference_module, renames)
        reference = Loaded(reference_module, cells, options.seed + round_number, options.after)
        differ = compare(reference, changed)
        if differ:
            print(f"spares: {len(differ)} endpoints of the changed netlist simulate apart, such as "
                  f"{'/'.join(differ[0][0][1:])}")
        proved, count, inputs = prove(reference, changed, work / "proof", options)
        if proved and not differ:
            print(f"spares: proved equal at {count} endpoints over {inputs} cut points")
            break
        if proved:
            raise NetlistError("the changed netlist is proved equal but simulates apart")
        pattern = counterexample(work / "proof" / "proof.log", proof_inputs(reference, changed))
        if pattern is None:
            raise NetlistError(f"no proof of the changed netlist and no pattern to learn from, "
                               f"see {work}/proof/proof.log")
        print(f"spares: the proof fails on a pattern of {len(pattern)} cut points; it and {NEIGHBOURS - 1} "
              f"patterns near it join the signatures")
        rng = random.Random(f"{options.seed}/{round_number}")
        patterns.append(pattern)
        for _ in range(NEIGHBOURS - 1):
            patterns.append({key: bit ^ (rng.random() < FLIP) for key, bit in pattern.items()})
    else:
        raise NetlistError(f"no proof after {MAX_ROUNDS} rounds")

    spares_used = [(spare, before.instances[spare].cell, "gate") for spare in sorted(mapping.assigned.values())]
    spares_used += [(spare, before.instances[spare].cell, "flop") for spare in sorted(renames.values())]
    for name, master, role in spares_used:
        x, y = spares.location(name)
        print(f"spares: uses {role} {name} ({master}) at {x / units:.3f} {y / units:.3f} um")
    ends = [(key[1], key[2], sorted(cone.sources[key])) for key in sorted(change.changed)]
    write_tcl(options.tcl, changes, spares_used, sorted(renames.items()), ends, options.before, options.after)
    print(f"spares: {len(changes)} pins move; wrote {options.tcl}")
    return 0


def command_prove(options):
    cells = read_cells(options.models)
    renames = read_renames(options.renames)
    print(f"spare proof: {options.netlist} against {options.reference}, "
          f"{len(renames)} registers on spare flops")
    reference_module = top_module(read_modules(options.reference), options.reference)
    rename_registers(reference_module, renames)
    reference = Loaded(reference_module, cells, options.seed, options.reference)
    design = Design(options.netlist, cells, options.seed)
    differ = compare(reference, design)
    for key, what in differ[:10]:
        print(f"spare proof: FAIL endpoint {'/'.join(key[1:])} {what}")
    if differ:
        print(f"spare proof: {len(differ)} endpoints differ in simulation")
    else:
        print(f"spare proof: {len(reference.endpoints())} endpoints simulate equal")
    proved, outputs, inputs = prove(reference, design, Path(options.work), options)
    if not proved or differ:
        print(f"spare proof: FAIL, {'no proof' if not proved else 'proved but simulated apart'}, "
              f"see {options.work}/proof.log")
        return 1
    print(f"spare proof: PASS, {outputs} endpoints proved equal over {inputs} cut points")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", action="append", required=True, help="cell and memory models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, default=80, help="64-pattern words in each signature")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    commands = parser.add_subparsers(dest="command", required=True)
    mapping = commands.add_parser("map", help="map the new netlist's change onto the routed netlist's spares")
    mapping.add_argument("--before", required=True, help="routed netlist with spares")
    mapping.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the cells' places")
    mapping.add_argument("--after", required=True, help="synthesized netlist of the new revision")
    mapping.add_argument("--synth", required=True, help="command that maps CONE MASTERS OUTPUT")
    mapping.add_argument("--work", required=True)
    mapping.add_argument("--tcl", required=True, help="change to write, as Tcl lists")
    mapping.add_argument("--arrivals", help="latest arrival of each routed net in ps, one net a line")
    mapping.add_argument("--clusters", help="pattern of the spare cells that the change may take")
    check = commands.add_parser("prove", help="prove a netlist equal to the reference at every endpoint")
    check.add_argument("--reference", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--renames", required=True, help="file of new registers and the spare flops they took")
    check.add_argument("--work", required=True)
    options = parser.parse_args()
    set_words(options.words)
    try:
        status = command_map(options) if options.command == "map" else command_prove(options)
    except NetlistError as error:
        print(f"spares: FAIL, {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
