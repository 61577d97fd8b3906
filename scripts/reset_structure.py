#!/usr/bin/env python3
"""Structural reset check of the RTL"""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Pins of the word-level registers by role
REGISTER_PINS = {
    "$dff": {"CLK": "clock", "D": "data"},
    "$dffe": {"CLK": "clock", "D": "data", "EN": "enable"},
    "$sdff": {"CLK": "clock", "D": "data", "SRST": "reset"},
    "$sdffe": {"CLK": "clock", "D": "data", "EN": "enable", "SRST": "reset"},
    "$sdffce": {"CLK": "clock", "D": "data", "EN": "enable", "SRST": "reset"},
    "$adff": {"CLK": "clock", "D": "data", "ARST": "async"},
    "$adffe": {"CLK": "clock", "D": "data", "EN": "enable", "ARST": "async"},
    "$aldff": {"CLK": "clock", "D": "data", "ALOAD": "async", "AD": "async"},
    "$aldffe": {"CLK": "clock", "D": "data", "EN": "enable", "ALOAD": "async", "AD": "async"},
    "$dffsr": {"CLK": "clock", "D": "data", "SET": "async", "CLR": "async"},
    "$dffsre": {"CLK": "clock", "D": "data", "EN": "enable", "SET": "async", "CLR": "async"},
    "$ff": {"D": "data"},
    "$dlatch": {"EN": "enable", "D": "data"},
    "$adlatch": {"EN": "enable", "D": "data", "ARST": "async"},
    "$dlatchsr": {"EN": "enable", "D": "data", "SET": "async", "CLR": "async"},
    "$sr": {"SET": "async", "CLR": "async"},
}

# Cells that pass a bit on unchanged or inverted
BIT_PASSING = {"$not", "$pos", "$buf", "$_NOT_", "$_BUF_"}
SINGLE_BIT_PASSING = {"$logic_not", "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$_AND_", "$_OR_", "$_XOR_", "$_NOT_", "$_BUF_"}
MUXES = {"$mux", "$pmux", "$bwmux", "$_MUX_"}

MACRO_PATTERN = re.compile(r"fakeram_\w+|fakeregfile_\w+")


class CheckError(Exception):
    pass


def modules_by_file(files):
    found = {}
    for name in files:
        text = Path(name).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        found[str(Path(name).resolve())] = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return found


def elaborate(options, out):
    json_path = out / f"{options.top}.json"
    log = out / "yosys.log"
    json_path.unlink(missing_ok=True)
    script = (f"read_verilog -lib {' '.join(options.model)}; "
              f"read_slang --top {options.top} {' '.join(options.rtl)}; "
              f"hierarchy -top {options.top}; proc; flatten; write_json {json_path}")
    (out / "elaborate.ys").write_text(script.replace("; ", "\n") + "\n")
    print(f"reset structure: elaborating {len(options.rtl)} RTL files under {options.top}, log in {log}", flush=True)
    result = subprocess.run([options.yosys, "-q", "-l", str(log), "-s", str(out / "elaborate.ys")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not json_path.exists():
        text = log.read_text() if log.exists() else result.stdout
        errors = [line for line in text.splitlines() if re.search(r"error", line, re.I)][:10]
        raise CheckError("elaboration failed (exit status {}):\n  {}".format(result.returncode, "\n  ".join(errors)))
    summary = [line for line in log.read_text().splitlines() if line.startswith("Build succeeded")]
    print(f"reset structure: {summary[0] if summary else 'elaborated'}", flush=True)
    return json.loads(json_path.read_text())


class Netlist:
    """The flattened top as cells, drivers and loads of each bit"""

    def __init__(self, design, top, files, options):
        if top not in design.get("modules", {}):
            raise CheckError(f"no module {top} in the elaborated design")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.inputs = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.names = {}
        self.file_modules = files
        self.gates = dict(entry.split(":", 1) for entry in options.clock_gate)

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            if set(cell["connections"]) - set(directions):
                raise CheckError(f"cell {name} of type {cell['type']} has no pin directions")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

    def kind(self, name):
        kind = self.cells[name]["type"]
        if kind in REGISTER_PINS or kind.startswith("$mem"):
            return "register"
        if kind in self.gates:
            return "gate"
        if MACRO_PATTERN.fullmatch(kind):
            return "macro"
        if not kind.startswith("$"):
            return "blackbox"
        return "logic"

    def role(self, name, pin):
        cell = self.cells[name]
        kind = cell["type"]
        if kind in REGISTER_PINS:
            return REGISTER_PINS[kind].get(pin, "data")
        if kind.startswith("$mem"):
            return "clock" if pin.endswith("CLK") else "data"
        if kind in self.gates:
            return "clock" if pin == self.gates[kind] else "enable"
        return "data"

    def label(self, name):
        cell = self.cells[name]
        if not name.startswith("$"):
            return name
        # Take the variable's name, which read_slang gives its register cell behind $driver$
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output" and bits and isinstance(bits[0], int):
                return re.sub(r"\[\d+\]$", "", self.names.get(bits[0], name))
        return name

    def unit(self, name):
        """Modules of the file that the cell was written in"""
        # read_slang flattens the hierarchy itself, so only the source file tells the module
        source = self.cells[name].get("attributes", {}).get("src", "")
        path = source.split("|")[0].rsplit(":", 1)[0]
        return self.file_modules.get(str(Path(path).resolve()), set()) if path else set()

    def bit_name(self, bit):
        return self.inputs.get(bit) or self.names.get(bit, f"net {bit}")

    def fanout(self, name, pin, index):
        """Output bits of a logic cell that an input bit reaches, and whether it steers a mux"""
        cell = self.cells[name]
        kind = cell["type"]
        outputs = [(output, bits) for output, bits in cell["connections"].items()
                   if cell["port_directions"][output] == "output"]
        widths = {port: len(bits) for port, bits in cell["connections"].items()}
        if kind in MUXES and pin == "S" and kind != "$bwmux":
            return [bit for _, bits in outputs for bit in bits], True
        if kind in MUXES and len(outputs) == 1:
            bits = outputs[0][1]
            if kind == "$pmux" and pin == "B":
                return [bits[index % len(bits)]], False
            return [bits[index]], pin == "S"
        if kind in BITWISE and len(outputs) == 1 and all(width == len(outputs[0][1]) for width in widths.values()):
            return [outputs[0][1][index]], False
        return [bit for _, bits in outputs for bit in bits], False


def clock_domains(netlist):
    """Clock inputs behind every bit that clocks a register, through gates and logic"""
    memo = {}

    def trace(bit, depth=0):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        if depth > 200:
            raise CheckError(f"clock path through {netlist.bit_name(bit)} does not end")
        memo[bit] = frozenset()
        if bit in netlist.inputs:
            found = frozenset([netlist.inputs[bit]])
        elif bit in netlist.driver:
            name, _, _ = netlist.driver[bit]
            cell = netlist.cells[name]
            kind = netlist.kind(name)
            if kind == "gate":
                pins = [netlist.gates[cell["type"]]]
            elif kind in ("register", "macro", "blackbox"):
                pins = [pin for pin in cell["connections"] if netlist.role(name, pin) == "clock"]
            else:
                pins = [pin for pin in cell["connections"] if cell["port_directions"][pin] == "input"]
            found = frozenset().union(*[trace(source, depth + 1) for pin in pins
                                        for source in cell["connections"][pin]])
        else:
            found = frozenset()
        memo[bit] = found
        return found

    def domain(name):
        cell = netlist.cells[name]
        found = set()
        for pin, bits in cell["connections"].items():
            if netlist.role(name, pin) == "clock" and cell["port_directions"][pin] == "input":
                for bit in bits:
                    found |= trace(bit)
        return ",".join(sorted(found)) or "none"

    return domain


def asynchronous_sources(netlist, domain):
    """Outputs of flops with an asynchronous clear or set, and the inputs that drive such pins"""
    sources = {}
    pins = []
    for name, cell in netlist.cells.items():
        if netlist.kind(name) != "register":
            continue
        asynchronous = [pin for pin in cell["connections"] if netlist.role(name, pin) == "async"]
        if not asynchronous:
            continue
        pins += [bit for pin in asynchronous for bit in cell["connections"][pin] if isinstance(bit, int)]
        for index, bit in enumerate(cell["connections"]["Q"]):
            if isinstance(bit, int):
                label = netlist.label(name)
                width = len(cell["connections"]["Q"])
                sources[bit] = {"name": label if width == 1 else f"{label}[{index}]", "domain": domain(name),
                                "cell": name}

    # Walk back from the asynchronous pins to the inputs
    seen = set()
    pending = list(pins)
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.inputs:
            sources.setdefault(bit, {"name": netlist.inputs[bit], "domain": "none", "cell": None})
        elif bit in netlist.driver:
            name, _, _ = netlist.driver[bit]
            if netlist.kind(name) == "logic":
                cell = netlist.cells[name]
                pending += [source for pin, bits in cell["connections"].items()
                            if cell["port_directions"][pin] == "input" for source in bits if isinstance(source, int)]
    return sources


def reached_pins(netlist, source):
    """Register pins that a source reaches through logic, each with whether it steers a mux on the way"""
    reached = {}
    seen = set()
    expanded = set()
    pending = [(source, False)]
    while pending:
        bit, steering = pending.pop()
        if (bit, steering) in seen:
            continue
        seen.add((bit, steering))
        for name, pin, index in netlist.loads.get(bit, []):
            if netlist.kind(name) != "logic":
                key = (name, pin, index)
                reached[key] = reached.get(key, False) or steering
                continue
            fanout, steers = netlist.fanout(name, pin, index)
            if len(fanout) > 1:
                if (name, steering or steers) in expanded:
                    continue
                expanded.add((name, steering or steers))
            pending += [(output, steering or steers) for output in fanout if isinstance(output, int)]
    return reached


def synchronized_bits(netlist, source, synchronizer):
    """The source and the synchronizer's own logic behind it, which together make the synchronized reset"""
    found = {source}
    pending = [source]
    while pending:
        bit = pending.pop()
        for name, pin, index in netlist.loads.get(bit, []):
            if netlist.kind(name) != "logic" or synchronizer not in netlist.unit(name):
                continue
            for output in netlist.fanout(name, pin, index)[0]:
                if isinstance(output, int) and output not in found:
                    found.add(output)
                    pending.append(output)
    return found


def retimed_from(netlist, name, index):
    """The bit that a plain flop's data input copies through inverters and buffers alone"""
    cell = netlist.cells[name]
    if cell["type"] != "$dff":
        return None
    bit = cell["connections"]["D"][index]
    for _ in range(100):
        if not isinstance(bit, int) or bit not in netlist.driver:
            return bit
        driver, pin, position = netlist.driver[bit]
        kind = netlist.cells[driver]["type"]
        connections = netlist.cells[driver]["connections"]
        if kind in BIT_PASSING and len(connections["A"]) == len(connections["Y"]):
            bit = connections["A"][position]
        elif kind in SINGLE_BIT_PASSING and len(connections["A"]) == 1 and position == 0:
            bit = connections["A"][0]
        else:
            return bit
    return None


def describe(netlist, name, pin, steering):
    kind = netlist.kind(name)
    if kind == "gate":
        return f"clock gate {pin}"
    if kind in ("macro", "blackbox"):
        return f"{netlist.cells[name]['type']} input {pin}"
    if netlist.role(name, pin) == "clock":
        return f"clock {pin}"
    return f"{pin} (mux select)" if steering else pin


def judge(netlist, sources, domain, options):
    """Violations by register and input, and the retiming flops that are allowed"""
    exempt = {options.reset_synchronizer, *options.synchronizer}
    violations = defaultdict(lambda: {"bits": set(), "sources": set()})
    retimed = {}
    allowed = defaultdict(int)
    for bit, source in sources.items():
        synchronized = synchronized_bits(netlist, bit, options.reset_synchronizer) if source["cell"] else {bit}
        origin = f"{source['name']} ({source['domain']})" if source["cell"] else source["name"]
        for (name, pin, index), steering in sorted(reached_pins(netlist, bit).items()):
            kind = netlist.kind(name)
            role = netlist.role(name, pin) if kind == "register" else None
            if role == "async":
                allowed["asynchronous pins"] += 1
                continue
            if kind == "register" and netlist.unit(name) & exempt:
                allowed["synchronizer flop pins"] += 1
                continue
            reason = describe(netlist, name, pin, steering)
            if role == "data" and not steering and retimed_from(netlist, name, index) in synchronized:
                flop_domain = domain(name)
                if source["cell"] and flop_domain == source["domain"]:
                    retimed[netlist.label(name)] = (flop_domain, source["name"])
                    continue
                reason = f"{pin} of a retiming flop on {flop_domain}"
            key = (netlist.label(name), reason)
            violations[key]["bits"].add(index)
            violations[key]["sources"].add(origin)
    return violations, retimed, allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="asu")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--reset-synchronizer", default="asu_reset_sync")
    parser.add_argument("--synchronizer", action="append", default=None)
    parser.add_argument("--clock-gate", action="append", default=None)
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()
    options.synchronizer = options.synchronizer or ["asu_sync"]
    options.clock_gate = options.clock_gate or ["ICGx1_ASAP7_75t_R:CLK"]
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        # Read the RTL
        missing = [name for name in options.rtl + options.model if not Path(name).is_file()]
        if missing:
            raise CheckError(f"{missing[0]} is missing" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
        files = modules_by_file(options.rtl)
        for module in [options.reset_synchronizer, *options.synchronizer]:
            if not any(module in found for found in files.values()):
                raise CheckError(f"no module {module} in the RTL")
        netlist = Netlist(elaborate(options, out), options.top, files, options)
        domain = clock_domains(netlist)

        # Count what is examined
        counts = defaultdict(int)
        register_bits = 0
        domains = defaultdict(int)
        for name, cell in netlist.cells.items():
            kind = netlist.kind(name)
            counts[kind] += 1
            if kind == "register":
                register_bits += len(cell["connections"].get("Q", []))
                domains[domain(name)] += 1
        if counts["register"] == 0:
            raise CheckError("no register in the elaborated design")
        print(f"reset structure: {counts['register']} registers ({register_bits} bits), {counts['gate']} clock gates, "
              f"{counts['macro']} memory macros, {counts['logic']} logic cells")
        print("reset structure: registers by clock, " + ", ".join(f"{name} {count}" for name, count in sorted(domains.items())))
        for name in netlist.cells:
            if netlist.kind(name) == "blackbox":
                print(f"reset structure: note, {name} ({netlist.cells[name]['type']}) is a black box, "
                      "its inputs are taken as register inputs")

        # Find the asynchronously asserted resets
        sources = asynchronous_sources(netlist, domain)
        if not sources:
            raise CheckError("no asynchronously asserted reset in the elaborated design")
        for source in sorted(sources.values(), key=lambda entry: entry["name"]):
            origin = f"flop on {source['domain']}" if source["cell"] else "input"
            print(f"reset structure: asynchronous source {source['name']} ({origin})")

        violations, retimed, allowed = judge(netlist, sources, domain, options)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"reset structure: {error}")
        print("reset structure: FAIL")
        return 1

    # Report
    for name, (flop_domain, source) in sorted(retimed.items()):
        print(f"reset structure: retimed, {name} on {flop_domain} samples {source}")
    if allowed:
        print("reset structure: allowed, " + ", ".join(f"{count} {kind}" for kind, count in sorted(allowed.items())))
    for (name, reason), found in sorted(violations.items()):
        bits = len(found["bits"])
        print(f"FAIL: {name}, {reason}{f' ({bits} bits)' if bits > 1 else ''}, from {', '.join(sorted(found['sources']))}")
    registers = len({name for name, _ in violations})
    if registers:
        verb = "register takes" if registers == 1 else "registers take"
        print(f"reset structure: FAIL, {registers} {verb} an asynchronously asserted reset")
        return 1
    print(f"reset structure: PASS, {len(sources)} asynchronous sources reach only asynchronous pins, "
          f"synchronizers and {len(retimed)} retiming flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
