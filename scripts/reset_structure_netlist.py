#!/usr/bin/env python3
"""Structural reset check of a gate-level netlist"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_functions import ModelError, read_cells  # noqa: E402
from netlist import Netlist, NetlistError, read_modules  # noqa: E402
from reset_structure import MACRO_PATTERN, CheckError, elaborate, modules_by_file  # noqa: E402
from reset_structure import Netlist as RtlNetlist  # noqa: E402

SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
BIT_INDEX = re.compile(r"(\[\d+(:\d+)?\])+$")


def register_name(instance):
    """The RTL register behind a flop's instance name, without the bit and the mapping suffix"""
    return BIT_INDEX.sub("", SYNTHESIS_SUFFIX.sub("", instance))


def pair(text, separator):
    left, found, right = text.partition(separator)
    if not found or not left or not right:
        raise CheckError(f"'{text}' is not of the form A{separator}B")
    return left, right


class Design:
    """The netlist's instances with the role of every pin"""

    def __init__(self, netlist, cells, blocks, options):
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks
        self.instances = {instance.name: instance for instance in netlist.module.instances}
        self.renames = dict(pair(entry, "=")[::-1] for entry in options.rename)
        self.outputs = defaultdict(list)
        for (name, pin), net in netlist.pins.items():
            cell = self.cells.get(self.instances[name].cell)
            if cell is not None and pin in cell.outputs:
                self.outputs[name].append((pin, net))
        self.constants = {}

    def cell(self, instance):
        return self.cells.get(instance.cell)

    def kind(self, instance):
        cell = self.cells.get(instance.cell)
        if cell is not None:
            return cell.kind
        if MACRO_PATTERN.fullmatch(instance.cell):
            return "macro"
        if instance.cell in self.blocks:
            return "blackbox"
        raise CheckError(f"no model of {instance.cell} ({instance.name})")

    def register(self, instance):
        """Name of the RTL register that a flop carries"""
        return register_name(self.renames.get(instance.name, instance.name))

    def pin_constants(self, instance):
        cell = self.cell(instance)
        found = {}
        for pin in cell.inputs:
            net = self.netlist.pins.get((instance.name, pin))
            if net in self.constants:
                found[pin] = self.constants[net]
        return found

    def hold(self, held):
        """Constants of the functional mode, from the held inputs and the tie cells forward"""
        pending = []
        for net, value in held.items():
            self.constants[net] = value
            pending.append(net)
        for net in set(self.netlist.pins.values()):
            if net in ("1'b0", "1'b1"):
                self.constants[net] = int(net[-1])
                pending.append(net)
        for instance in self.instances.values():
            if self.kind(instance) == "logic" and not self.cell(instance).inputs:
                pending += self.evaluate(instance)
        while pending:
            net = pending.pop()
            for instance, _ in self.netlist.loads.get(net, []):
                if instance != "port" and self.kind(instance) == "logic":
                    pending += self.evaluate(instance)

    def evaluate(self, instance):
        cell = self.cell(instance)
        pins = self.pin_constants(instance)
        found = []
        for pin, net in self.outputs[instance.name]:
            if net in self.constants:
                continue
            value = cell.value(pin, pins)
            if value is not None:
                self.constants[net] = value
                found.append(net)
        return found

    def effect(self, instance, pin, target):
        return self.cell(instance).effect(pin, target, self.pin_constants(instance))

    def copied_from(self, net):
        """Nets that a net copies through buffers, inverters and gates that act as such in functional mode"""
        chain = [net]
        while len(chain) < 1000:
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "port":
                return chain
            instance, pin = drivers[0]
            if self.kind(instance) != "logic":
                return chain
            copied = [source for source in self.cell(instance).inputs
                      if self.effect(instance, source, pin) in ("copy", "inverted")]
            if len(copied) != 1 or (instance.name, copied[0]) not in self.netlist.pins:
                return chain
            net = self.netlist.pins[(instance.name, copied[0])]
            chain.append(net)
        raise CheckError(f"the buffers behind {chain[0]} do not end")


def clock_domains(design):
    """Clock inputs behind every clock pin, through buffers, gates and logic"""
    memo = {}

    def trace(net, depth=0):
        if net in memo:
            return memo[net]
        if depth > 500:
            raise CheckError(f"the clock path through {net} does not end")
        memo[net] = frozenset()
        found = set()
        for instance, pin in design.netlist.drivers.get(net, []):
            if instance == "port":
                found.add(pin)
                continue
            kind = design.kind(instance)
            if kind in ("macro", "blackbox"):
                continue
            cell = design.cell(instance)
            if kind == "logic":
                pins = [source for source in cell.inputs if design.effect(instance, source, pin) != "blocked"]
            else:
                pins = [source for source in cell.inputs if cell.roles[source] == "clock"]
            for source in pins:
                if (instance.name, source) in design.netlist.pins:
                    found |= trace(design.netlist.pins[(instance.name, source)], depth + 1)
        memo[net] = frozenset(found)
        return memo[net]

    def domain(instance, pins=None):
        if pins is None:
            cell = design.cell(instance)
            pins = [pin for pin in cell.inputs if cell.roles[pin] == "clock"]
        found = set()
        for pin in pins:
            net = design.netlist.pins.get((instance.name, pin))
            if net is not None:
                found |= trace(net)
        return ",".join(sorted(found)) or "none"

    return domain


def synchronizer_registers(options, out):
    """Registers of the synchronizers in the level's RTL, by name"""
    files = modules_by_file(options.rtl)
    modules = [options.reset_synchronizer, *options.synchronizer]
    for module in modules:
        if not any(module in found for found in files.values()):
            raise CheckError(f"no module {module} in the RTL")
    settings = SimpleNamespace(top=options.top, model=options.rtl_model, rtl=options.rtl, yosys=options.yosys,
                               clock_gate=["ICGx1_ASAP7_75t_R:CLK"])
    rtl = RtlNetlist(elaborate(settings, out), options.top, files, settings)
    registers = {}
    for name in rtl.cells:
        if rtl.kind(name) == "register":
            unit = rtl.unit(name) & set(modules)
            registers[register_name(rtl.label(name))] = unit.pop() if unit else None
    return registers


def sources_of(design, domain, options, registers):
    """Outputs of asynchronously cleared flops, inputs that drive such pins, and the partition's reset inputs"""
    netlist = design.netlist
    sources = {}
    problems = []
    pins = []
    for instance in design.instances.values():
        kind = design.kind(instance)
        if kind not in ("flop", "latch"):
            continue
        cell = design.cell(instance)
        asynchronous = [pin for pin in cell.inputs if cell.roles[pin] == "async"
                        and netlist.pins.get((instance.name, pin)) not in design.constants]
        if not asynchronous:
            continue
        pins += [netlist.pins[(instance.name, pin)] for pin in asynchronous if (instance.name, pin) in netlist.pins]
        name = design.register(instance)
        if registers.get(name) != options.reset_synchronizer:
            problems.append(f"{instance.name}: an asynchronously cleared flop that is no register of "
                            f"{options.reset_synchronizer} in the RTL")
        for pin, net in design.outputs[instance.name]:
            sources[net] = {"name": name, "domain": domain(instance), "flop": instance.name}

    # Walk back from the asynchronous pins to the inputs
    seen = set()
    pending = list(pins)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.drivers.get(net, []):
            if instance == "port":
                sources.setdefault(net, {"name": pin, "domain": None, "flop": None})
            elif design.kind(instance) == "logic":
                pending += [netlist.pins[(instance.name, source)] for source in design.cell(instance).inputs
                            if (instance.name, source) in netlist.pins]

    for entry in options.reset_input:
        port, clock = pair(entry, ":")
        if port not in netlist.module.port_bits("input") or clock not in netlist.module.port_bits("input"):
            raise CheckError(f"no input {port} or {clock} for the reset input {entry}")
        sources[netlist.net(port)] = {"name": port, "domain": clock, "flop": None}
    return sources, problems


def reached_pins(design, source):
    """Pins of registers, gates, memories, partitions and output ports that a source reaches in functional mode"""
    netlist = design.netlist
    reached = set()
    blocked = 0
    seen = set()
    pending = [source]
    while pending:
        net = pending.pop()
        if net in seen or net in design.constants:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                reached.add(("port", pin))
                continue
            if design.kind(instance) != "logic":
                reached.add((instance.name, pin))
                continue
            for output, target in design.outputs[instance.name]:
                if design.effect(instance, pin, output) == "blocked":
                    blocked += 1
                else:
                    pending.append(target)
    return reached, blocked


def judge(design, sources, domain, registers, options):
    """Failures by register and input, the retiming flops, and the ends that are allowed"""
    netlist = design.netlist
    exempt = {options.reset_synchronizer, *options.synchronizer}
    block_resets = dict(pair(entry, ":") for entry in options.block_reset)
    violations = defaultdict(lambda: {"bits": set(), "sources": set()})
    retimed = {}
    allowed = defaultdict(int)
    shifted = set()
    blocked_gates = 0

    for net, source in sources.items():
        origin = f"{source['name']} ({source['domain']})" if source["domain"] else source["name"]
        reached, blocked = reached_pins(design, net)
        blocked_gates += blocked
        for name, pin in sorted(reached):
            if name == "port":
                key = (pin, "output port")
                violations[key]["sources"].add(origin)
                continue
            instance = design.instances[name]
            kind = design.kind(instance)
            target = netlist.pins[(name, pin)]

            # Partition inputs that take the reset, which the partition's own check traces
            if kind == "blackbox":
                clock = block_resets.get(pin)
                if clock is None:
                    reason = f"{instance.cell} input {pin}"
                elif net not in design.copied_from(target):
                    reason = f"{instance.cell} reset input {pin} through logic"
                elif domain(instance, [clock]) != source["domain"]:
                    reason = f"{instance.cell} reset input {pin} on {domain(instance, [clock])}"
                else:
                    allowed["partition reset inputs"] += 1
                    continue
                violations[(name, reason)]["sources"].add(origin)
                continue
            if kind == "macro":
                violations[(name, f"{instance.cell} input {pin}")]["sources"].add(origin)
                continue

            cell = design.cell(instance)
            role = cell.roles[pin]
            register = design.register(instance)
            bit = BIT_INDEX.search(SYNTHESIS_SUFFIX.sub("", design.renames.get(name, name)))
            if kind == "gate":
                reason = f"clock gate {pin}"
            elif role == "async":
                allowed["asynchronous pins"] += 1
                continue
            elif registers.get(register) in exempt:
                allowed["synchronizer flop pins"] += 1
                continue
            elif role == "clock":
                reason = f"clock {pin}"
            else:
                effect = cell.effect(pin, cell.data_net, design.pin_constants(instance))
                if effect == "blocked":
                    shifted.add(f"{name}/{pin}")
                    continue
                reason = pin
                if effect in ("copy", "inverted") and net in design.copied_from(target):
                    flop_domain = domain(instance)
                    if source["domain"] and flop_domain == source["domain"]:
                        retimed[SYNTHESIS_SUFFIX.sub("", name)] = (flop_domain, source["name"])
                        continue
                    reason = f"{pin} of a retiming flop on {flop_domain}"
            if register not in registers:
                reason += ", no register of the RTL by this name"
            violations[(register, reason)]["bits"].add(bit.group(0) if bit else name)
            violations[(register, reason)]["sources"].add(origin)
    return violations, retimed, allowed, shifted, blocked_gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True, help="Verilog models of the standard cells")
    parser.add_argument("--model", action="append", default=[], help="memory models, read for their ports")
    parser.add_argument("--block", action="append", default=[], help="netlist of a partition, read for its ports")
    parser.add_argument("--reset-input", action="append", default=[],
                        help="PORT:CLOCK, an input that takes a synchronized reset of the clock input CLOCK")
    parser.add_argument("--block-reset", action="append", default=[],
                        help="PORT:CLOCK, a partition's input that takes a synchronized reset of its clock CLOCK")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE in functional mode")
    parser.add_argument("--rename", action="append", default=[], help="REGISTER=INSTANCE, a flop under another name")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--rtl-model", action="append", default=[], help="models for the elaboration of the RTL")
    parser.add_argument("--reset-synchronizer", default="asu_reset_sync")
    parser.add_argument("--synchronizer", action="append", default=None)
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()
    options.synchronizer = options.synchronizer or ["asu_sync"]
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        # Read the RTL's register names, the models and the netlist
        missing = [name for name in [options.netlist, options.cells, *options.model, *options.block,
                                     *options.rtl, *options.rtl_model] if not Path(name).is_file()]
        if missing:
            raise CheckError(f"{missing[0]} is missing" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
        registers = synchronizer_registers(options, out)
        print(f"reset structure: {len(registers)} register names in the RTL of {options.top}, "
              f"{sum(1 for unit in registers.values() if unit)} of them in synchronizers", flush=True)
        cells = read_cells(options.cells)
        library = {}
        for path in options.model:
            library.update(read_modules(path, structural=False))
        blocks = set()
        for path in options.block:
            for name, module in read_modules(path, structural=False).items():
                library[name] = module
                blocks.add(name)
        library.update({name: SimpleNamespace(directions={pin: "input" for pin in cell.inputs}
                                              | {pin: "output" for pin in cell.outputs}, bits=lambda pin: [pin])
                        for name, cell in cells.items()})
        print(f"reset structure: reading {options.netlist}", flush=True)
        modules = read_modules(options.netlist)
        if options.top not in modules:
            raise CheckError(f"no module {options.top} in {options.netlist}")
        design = Design(Netlist(modules[options.top], library), cells, blocks, options)
        held = {}
        for entry in options.hold:
            port, value = pair(entry, "=")
            if port not in design.netlist.module.port_bits("input") or value not in ("0", "1"):
                raise CheckError(f"cannot hold {entry}: no such input or no such value")
            held[design.netlist.net(port)] = int(value)
        design.hold(held)
        domain = clock_domains(design)

        # Count what is examined
        counts = defaultdict(int)
        domains = defaultdict(int)
        unnamed = []
        for instance in design.instances.values():
            kind = design.kind(instance)
            counts[kind] += 1
            if kind in ("flop", "latch"):
                domains[domain(instance)] += 1
                if design.register(instance) not in registers:
                    unnamed.append(instance.name)
        if counts["flop"] == 0:
            raise CheckError("no flop in the netlist")
        print(f"reset structure: {counts['flop'] + counts['latch']} flops, {counts['gate']} clock gates, "
              f"{counts['macro']} memory macros, {counts['blackbox']} partitions, {counts['logic']} logic cells, "
              f"{len(design.constants)} nets constant in functional mode")
        print("reset structure: flops by clock, " + ", ".join(f"{name} {count}" for name, count in sorted(domains.items())))
        if unnamed:
            print(f"reset structure: {len(unnamed)} flops carry no register name of the RTL, such as "
                  f"{', '.join(sorted(unnamed)[:3])}")
        for name in sorted(registers):
            if registers[name] and not any(design.register(instance) == name for instance in design.instances.values()
                                           if design.kind(instance) in ("flop", "latch")):
                raise CheckError(f"the synchronizer register {name} is not in the netlist")

        # Find the asynchronously asserted resets
        sources, problems = sources_of(design, domain, options, registers)
        if not sources:
            raise CheckError("no asynchronously asserted reset in the netlist")
        for source in sorted(sources.values(), key=lambda entry: entry["name"]):
            origin = (f"flop on {source['domain']}" if source["flop"] else
                      f"input on {source['domain']}" if source["domain"] else "input")
            print(f"reset structure: asynchronous source {source['name']} ({origin})")

        violations, retimed, allowed, shifted, blocked = judge(design, sources, domain, registers, options)
    except (CheckError, ModelError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"reset structure: {error}")
        print("reset structure: FAIL")
        return 1

    # Report
    for name, (flop_domain, source) in sorted(retimed.items()):
        print(f"reset structure: retimed, {name} on {flop_domain} samples {source}")
    if allowed:
        print("reset structure: allowed, " + ", ".join(f"{count} {kind}" for kind, count in sorted(allowed.items())))
    if shifted:
        print(f"reset structure: scan shift only, {len(shifted)} register pins blocked in functional mode, such as "
              f"{', '.join(sorted(shifted)[:3])}")
    if blocked:
        print(f"reset structure: {blocked} gate inputs on the way are blocked in functional mode")
    for problem in problems:
        print(f"FAIL: {problem}")
    for (name, reason), found in sorted(violations.items()):
        bits = len(found["bits"])
        print(f"FAIL: {name}, {reason}{f' ({bits} bits)' if bits > 1 else ''}, from {', '.join(sorted(found['sources']))}")
    ends = len({name for name, _ in violations})
    if ends or problems:
        verb = "end takes" if ends == 1 else "ends take"
        print(f"reset structure: FAIL, {ends} {verb} an asynchronously asserted reset"
              + (f", {len(problems)} flops unclassified" if problems else ""))
        return 1
    ends = sorted(allowed) + [f"{len(retimed)} retiming flop{'s' if len(retimed) != 1 else ''}"]
    subject = "1 asynchronous source reaches" if len(sources) == 1 else f"{len(sources)} asynchronous sources reach"
    print(f"reset structure: PASS, {subject} only " + ", ".join(ends[:-1]) + (" and " if len(ends) > 1 else "")
          + ends[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
