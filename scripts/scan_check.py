#!/usr/bin/env python3
"""Scan chain trace and shift bench"""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, read_modules  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PATTERN_BITS = 64


class Chain:
    def __init__(self, index, scan_in):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = None
        self.flops = []
        self.parities = []
        self.parity = 0
        self.problem = None


def port_index(name):
    match = re.match(r"^\w+\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def follow(netlist, net, blocks):
    """Scan inputs, block inputs and output ports reached from a net through buffers and inverters"""
    targets = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out"):
                    targets.append(("port", pin, parity))
            elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                targets.append(("flop", instance.name, parity))
            elif instance.cell in blocks and pin.startswith("scan_in"):
                targets.append(("block", (instance.name, instance.cell, pin), parity))
            elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                output = netlist.pins.get((instance.name, "Y"))
                if output is not None:
                    pending.append((output, parity ^ bool(INVERTER.match(instance.cell))))
    return targets


def trace(netlist, blocks):
    """Every chain from its scan_in port; blocks maps a block's cell to its own traced chains"""
    module = netlist.module
    flops = {instance.name: instance for instance in module.instances if SCAN_FLOP.match(instance.cell)}
    chains = []
    used = {}
    for scan_in in module.port_bits("input"):
        if not scan_in.startswith("scan_in"):
            continue
        chain = Chain(port_index(scan_in), scan_in)
        chains.append(chain)
        net = netlist.net(scan_in)
        parity = 0
        while True:
            targets = follow(netlist, net, blocks)
            if len(targets) == 0:
                where = chain.flops[-1] if chain.flops else scan_in
                chain.problem = f"breaks after {where}: nothing takes its data"
                break
            if len(targets) > 1:
                names = ", ".join(str(target[1]) for target in targets[:3])
                chain.problem = f"forks after {chain.flops[-1] if chain.flops else scan_in} into {names}"
                break
            kind, target, hop_parity = targets[0]
            parity ^= hop_parity
            if kind == "port":
                chain.scan_out = target
                break
            if kind == "flop":
                if target in used:
                    chain.problem = f"reaches {target} again, which is on chain {used[target]}"
                    break
                used[target] = chain.index
                chain.flops.append(target)
                chain.parities.append(parity)
                parity ^= 1
                net = netlist.pins.get((target, "QN"))
                if net is None:
                    chain.problem = f"{target} drives nothing from QN"
                    break
                continue
            instance, cell, pin = target
            inner = blocks[cell].get(pin)
            if inner is None or inner.problem or inner.scan_out is None:
                chain.problem = f"enters {instance}/{pin}, whose own chain is broken or missing"
                break
            chain.flops += [f"{instance}/{flop}" for flop in inner.flops]
            chain.parities += [parity ^ inner_parity for inner_parity in inner.parities]
            parity ^= inner.parity
            net = netlist.pins.get((instance, inner.scan_out))
            if net is None:
                chain.problem = f"{instance}/{inner.scan_out} drives nothing"
                break
        chain.parity = parity
    unchained = sorted(set(flops) - set(used))
    return sorted(chains, key=lambda chain: chain.index), unchained


def read_chain_file(path):
    """Chains as the layout records them: 'chain N IN OUT flops COUNT parity P', then a line
    'POSITION NAME CELL PARITY' for each flop, with the parity of the inversions before its SI"""
    chains = {}
    chain = None
    header = re.compile(r"^chain (\d+) (\S+) (\S+) flops (\d+) parity ([01])$")
    entry = re.compile(r"^(\d+) (\S+) (\S+) ([01])$")
    counts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = header.match(line)
        if match:
            chain = Chain(int(match.group(1)), match.group(2))
            chain.scan_out = match.group(3)
            chain.parity = int(match.group(5))
            chains[chain.index] = chain
            counts[chain.index] = int(match.group(4))
            continue
        match = entry.match(line)
        if not match or chain is None:
            raise NetlistError(f"{path} line {number}: '{line}' is neither a chain nor a flop")
        if int(match.group(1)) != len(chain.flops):
            raise NetlistError(f"{path} line {number}: flop {match.group(1)} of chain {chain.index} out of order")
        chain.flops.append(match.group(2))
        chain.parities.append(int(match.group(4)))
    for index, count in counts.items():
        if len(chains[index].flops) != count:
            raise NetlistError(f"{path}: chain {index} lists {len(chains[index].flops)} flops, not {count}")
    return chains


def write_bench(path, module, chains, seed):
    """A bench that shifts a pseudo-random pattern through every chain and checks what comes out"""
    random.seed(seed)
    longest = max(len(chain.flops) for chain in chains)
    cycles = longest + PATTERN_BITS
    lines = ["// Scan shift through every chain", "", "`timescale 1ns/1ps", "", "module scan_bench;", ""]
    for port in module.port_order:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f" [{msb}:{lsb}]"
        lines.append(f"  logic{width} {port};")
    lines += ["", f"  {module.name} dut (.*);", ""]

    # Shift mode inputs
    lines.append("  initial begin")
    for port in module.port_order:
        if module.directions.get(port) != "input" or port == "scan_in":
            continue
        value = "'1" if port in ("scan_en", "test_mode", "rst_n", "hresetn") else "'0"
        lines.append(f"    {port} = {value};")
    lines.append("  end")
    clocks = [port for port in ("clk", "hclk") if module.directions.get(port) == "input"]
    lines.append("  always #5 begin")
    for clock in clocks:
        lines.append(f"    {clock} = ~{clock};")
    lines += ["  end", ""]

    # Patterns and expected outputs of each chain
    lines.append(f"  localparam int CYCLES = {cycles};")
    for chain in chains:
        bits = "".join(random.choice("01") for _ in range(cycles))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{chain.index} = {cycles}'b{bits[::-1]};")
    last = max(chain.index for chain in chains)
    lines += ["  int cycle = 0;", "  int failed = 0;", f"  int mismatches [0:{last}] = '{{default: 0}};",
              f"  int unknowns [0:{last}] = '{{default: 0}};", ""]
    lines.append("  always @(negedge clk) begin")
    for chain in chains:
        length = len(chain.flops)
        out_bit = chain.scan_out
        lines.append(f"    if (cycle >= {length} && cycle < CYCLES) begin")
        lines.append(f"      if ($isunknown({out_bit})) unknowns[{chain.index}]++;")
        lines.append(f"      else if ({out_bit} !== (PATTERN_{chain.index}[cycle - {length}] ^ 1'b{chain.parity}))"
                     f" mismatches[{chain.index}]++;")
        lines.append("    end")
    for chain in chains:
        lines.append(f"    {chain.scan_in} <= cycle < CYCLES ? PATTERN_{chain.index}[cycle] : 1'b0;")
    lines += ["    cycle <= cycle + 1;", "  end", ""]

    # Verdict
    lines.append("  initial begin")
    for chain in chains:
        lines.append(f"    {chain.scan_in} = 1'b0;")
    lines.append(f"    $display(\"scan bench: {len(chains)} chains, {cycles} shift cycles of 10 ns\");")
    lines.append("    wait (cycle == CYCLES + 1);")
    lines.append("    #1;")
    lines.append("    begin")
    for chain in chains:
        index = chain.index
        lines.append(f"      if (mismatches[{index}] + unknowns[{index}] > 0) begin")
        lines.append(f"        $display(\"scan bench: chain {index} FAIL, %0d wrong and %0d unknown "
                     f"bits at {chain.scan_out}\", mismatches[{index}], unknowns[{index}]);")
        lines.append("        failed++;")
        lines.append("      end else")
        lines.append(f"        $display(\"scan bench: chain {index} pass, {len(chain.flops)} flops, "
                     f"parity {chain.parity}\");")
    lines.append("      if (failed > 0)")
    lines.append("        $error(\"scan bench: FAIL, %0d chains\", failed);")
    lines.append("      else")
    lines.append("        $display(\"scan bench: PASS\");")
    lines.append("    end")
    lines.append("    $finish;")
    lines += ["  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--block", action="append", default=[], help="NETLIST of a block inside the level")
    arguments.add_argument("--chains", required=True, help="the layout's chain file")
    arguments.add_argument("--library", action="append", default=[], help="cell and memory models")
    arguments.add_argument("--bench", required=True)
    arguments.add_argument("--seed", type=int, default=1)
    options = arguments.parse_args()
    problems = []

    # Read the models and the netlists
    library = {}
    for path in options.library:
        library.update(read_modules(path, structural=False))
    block_chains = {}
    for path in options.block:
        print(f"scan check: reading block {path}")
        for name, module in read_modules(path).items():
            library[name] = module
            chains, unchained = trace(Netlist(module, library), {})
            block_chains[name] = {chain.scan_in: chain for chain in chains}
            for chain in chains:
                if chain.problem:
                    problems.append(f"{name} chain {chain.index} {chain.problem}")
            if unchained:
                problems.append(f"{name}: {len(unchained)} scan flops on no chain, such as {unchained[0]}")
    print(f"scan check: reading {options.netlist}")
    modules = read_modules(options.netlist)
    if options.top not in modules:
        raise NetlistError(f"{options.netlist} has no module {options.top}")
    module = modules[options.top]
    netlist = Netlist(module, library)

    # Trace each chain from its input port
    traced, unchained = trace(netlist, block_chains)
    if not traced:
        problems.append("no scan_in port")
    print(f"{'chain':>5} {'in':<12} {'out':<12} {'flops':>6} {'parity':>6}  trace")
    for chain in traced:
        state = chain.problem or "complete"
        print(f"{chain.index:>5} {chain.scan_in:<12} {str(chain.scan_out):<12} {len(chain.flops):>6} "
              f"{chain.parity:>6}  {state}")
        if chain.problem:
            problems.append(f"chain {chain.index} {chain.problem}")
        elif chain.index != port_index(chain.scan_out):
            problems.append(f"chain {chain.index} ends at {chain.scan_out}")
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, such as {', '.join(unchained[:3])}")
    complete = [chain for chain in traced if not chain.problem]

    # A partition's chains share one clock, so their lengths differ by one flop at most
    lengths = [len(chain.flops) for chain in complete]
    if not options.block and len(lengths) > 1 and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths differ by more than one flop: {sorted(lengths)}")

    # Compare with the layout's chain file, which the bench then follows
    expected = {}
    if not Path(options.chains).exists():
        problems.append(f"the chain file {options.chains} is missing, so the bench follows the trace")
        expected = {chain.index: chain for chain in complete}
    else:
        expected = read_chain_file(options.chains)
        print(f"scan check: {len(expected)} chains in {options.chains}")
        for chain in traced:
            listed = expected.get(chain.index)
            if listed is None:
                problems.append(f"chain {chain.index} is not in the chain file")
                continue
            if chain.problem:
                continue
            if (listed.scan_in, listed.scan_out) != (chain.scan_in, chain.scan_out):
                problems.append(f"chain {chain.index} runs {chain.scan_in} to {chain.scan_out}, "
                                f"the file says {listed.scan_in} to {listed.scan_out}")
            if listed.flops != chain.flops:
                first = next((position for position, pair in enumerate(zip(listed.flops, chain.flops))
                              if pair[0] != pair[1]), min(len(listed.flops), len(chain.flops)))
                problems.append(f"chain {chain.index} has {len(chain.flops)} flops, the file {len(listed.flops)}, "
                                f"first different at position {first}")
            elif listed.parities != chain.parities:
                first = next(position for position, pair in enumerate(zip(listed.parities, chain.parities))
                             if pair[0] != pair[1])
                problems.append(f"chain {chain.index}: flop {first} has parity {chain.parities[first]} at its SI, "
                                f"the file says {listed.parities[first]}")
            if listed.parity != chain.parity:
                problems.append(f"chain {chain.index} has parity {chain.parity}, the file says {listed.parity}")
        for index in sorted(set(expected) - {chain.index for chain in traced}):
            problems.append(f"the chain file lists chain {index}, which the netlist does not have")

    # Write the shift bench
    bench_chains = [expected[index] for index in sorted(expected)]
    if bench_chains:
        write_bench(options.bench, module, bench_chains, options.seed)
        print(f"scan check: bench of {len(bench_chains)} chains in {options.bench}")
    else:
        problems.append("no chain to shift")

    for line in problems:
        print(f"FAIL: {line}")
    print(f"scan trace: {'FAIL' if problems else 'PASS'}, {len(traced)} chains, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("scan trace: FAIL, the netlist or chain file could not be read")
        sys.exit(1)
