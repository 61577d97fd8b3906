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
FLOP = re.compile(r"^S?DFF")
MEMORY = re.compile(r"^fake")
LOADABLE_FLOP = re.compile(r"^DFFHQN")
HELD_INPUTS = ("clk", "hclk", "rst_n", "hresetn", "test_mode", "scan_en", "scan_in")
EXCLUDED_SHARE = 0.01
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SPARE_FLOP = re.compile(r"^spare_[0-9]+_flop$")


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


class Design:
    """A netlist flattened down to its cells, with / between levels"""

    def __init__(self, top, modules, library):
        self.parent = {}
        self.cells = {}
        self.visit(top, "", {bit: bit for bit in modules[top].port_bits()}, modules, library, {})
        for path, (cell, pins) in self.cells.items():
            self.cells[path] = (cell, {bit: (direction, self.find(net)) for bit, (direction, net) in pins.items()})
        self.inputs = {self.find(bit) for bit in modules[top].port_bits("input")}

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if left.startswith("1'b"):
            left, right = right, left
        self.parent[left] = right

    def visit(self, name, prefix, port_nets, modules, library, netlists):
        module = modules[name]
        if name not in netlists:
            netlists[name] = Netlist(module, library)
        netlist = netlists[name]

        def outer(net):
            return net if net.startswith("1'b") else prefix + net

        for bit, net in port_nets.items():
            self.join(outer(netlist.net(bit)), net)
        for instance in module.instances:
            model = library[instance.cell]
            pins = {}
            for pin in instance.connections:
                for bit in model.bits(pin):
                    pins[bit] = (model.directions[pin], outer(netlist.pins[(instance.name, bit)]))
            path = prefix + instance.name
            if instance.cell in modules:
                self.visit(instance.cell, path + "/", {bit: net for bit, (_, net) in pins.items()},
                           modules, library, netlists)
            else:
                self.cells[path] = (instance.cell, pins)

    def sources(self, chained):
        """For each chained flop, the memories, the flops off the chains and the undriven nets that its D and
        clock pins see"""
        drivers = {}
        for path, (cell, pins) in self.cells.items():
            for direction, net in pins.values():
                if direction == "output":
                    drivers[net] = path

        def step(net):
            if net.startswith("1'b") or net in self.inputs:
                return frozenset(), []
            path = drivers.get(net)
            if path is None:
                return frozenset([("state", f"undriven net {net}")]), []
            cell, pins = self.cells[path]
            if FLOP.match(cell):
                return (frozenset() if path in chained else frozenset([("state", path)])), []
            if MEMORY.match(cell):
                return frozenset([("memory", path)]), []
            return frozenset(), [net for direction, net in pins.values() if direction == "input"]

        # Walk each cone once, without recursion, because adders nest deeply
        memo = {}
        active = set()
        stack = []
        for path in chained:
            pins = self.cells[path][1]
            stack += [(pins[pin][1], False) for pin in ("D", "CLK") if pin in pins]
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            terminal, inputs = step(net)
            if not expanded:
                stack.append((net, True))
                active.add(net)
                for source in inputs:
                    if source in active:
                        raise NetlistError(f"the reference has a combinational loop through {source}")
                    if source not in memo:
                        stack.append((source, False))
            else:
                active.discard(net)
                memo[net] = terminal.union(*(memo[source] for source in inputs))
        result = {}
        for path in chained:
            pins = self.cells[path][1]
            result[path] = frozenset().union(*(memo[pins[pin][1]] for pin in ("D", "CLK") if pin in pins))
        return result


def bench_path(root, path):
    """A hierarchical reference to a cell named with / between levels"""
    parts = [part if SIMPLE_NAME.match(part) else f"\\{part} " for part in path.split("/")]
    return ".".join([root] + parts)


def memory_paths(module, library, prefix=""):
    paths = {}
    for instance in module.instances:
        if MEMORY.match(instance.cell):
            paths[prefix + instance.name] = instance.cell
        elif instance.cell in library and library[instance.cell].instances:
            paths.update(memory_paths(library[instance.cell], library, f"{prefix}{instance.name}/"))
    return paths


def write_reference(paths, names, output):
    """Copies of the reference netlists with every module renamed, so that they sit beside the netlist under test"""
    rename = re.compile(r"^(\s*(?:module\s+)?)(" + "|".join(re.escape(name) for name in names) + r")\b", re.M)
    text = []
    count = 0
    for path in paths:
        renamed, found = rename.subn(lambda match: f"{match.group(1)}{match.group(2)}_reference",
                                     Path(path).read_text())
        text.append(renamed)
        count += found
    Path(output).write_text("// Reference netlists with renamed modules, written by scan_check.py\n" + "".join(text))
    return count


def add_spares(paths, spares, renames, folder):
    """Reference netlists with each chained spare flop that the reference lacks added as a flop whose data
    input is tied low, as the base ties it, and with renamed registers under their layout names. spares
    maps each module to the names of the spare flops in it."""
    result = []
    added = 0
    for path in paths:
        text = Path(path).read_text()
        for old, new in renames:
            pattern = re.compile(r"(\s)(?:\\" + re.escape(old) + r" |" + re.escape(old) + r"\b)(?=\s*\()")
            text, found = pattern.subn(lambda found_match: f"{found_match.group(1)}{new} ", text, count=1)
            if found == 1:
                print(f"scan check: reference register {old} renamed {new}")
        for name, flops in sorted(spares.items()):
            match = re.search(r"^\s*module\s+" + re.escape(name) + r"\b", text, re.M)
            if not match:
                continue
            end = text.index("endmodule", match.end())
            present = set(re.findall(r"^\s*\S+\s+\\?([^\s(]+)\s*\(", text[match.end():end], re.M))
            missing = sorted(flop for flop in flops if flop not in present)
            lines = "".join(f"  wire {flop}_out;\n  DFFHQNx1_ASAP7_75t_R {flop} (.CLK(clk), .D(1'b0), .QN({flop}_out));\n"
                            for flop in missing)
            text = text[:end] + lines + text[end:]
            added += len(missing)
        copy = Path(folder) / f"{Path(path).stem}_spares.v"
        copy.write_text(text)
        result.append(str(copy))
    return result, added


class Capture:
    """What the capture step of the bench needs: the reference, the state it loads and the memory outputs it sets"""

    def __init__(self, top, chains, design, dut_memories, library, seed):
        self.top = top
        self.problems = []
        generator = random.Random(f"capture {seed}")
        self.load_cycles = max(len(chain.flops) for chain in chains)
        chained = [flop for chain in chains for flop in chain.flops]
        missing = [flop for flop in chained if flop not in design.cells or not FLOP.match(design.cells[flop][0])]
        for flop in missing[:5]:
            self.problems.append(f"the reference has no register {flop}")
        if len(missing) > 5:
            self.problems.append(f"the reference lacks {len(missing)} chained registers in all")
        chained = [flop for flop in chained if flop not in missing]
        for flop in chained:
            if not LOADABLE_FLOP.match(design.cells[flop][0]):
                self.problems.append(f"the reference register {flop} is a {design.cells[flop][0]}, "
                                     "which the bench cannot load")
        sources = design.sources(set(chained))
        self.causes = {flop: frozenset(name for kind, name in found if kind == "state")
                       for flop, found in sources.items()}
        self.behind_memories = sum(1 for found in sources.values() if any(kind == "memory" for kind, _ in found))
        self.off_chain = sorted(path for path, (cell, _) in design.cells.items()
                                if FLOP.match(cell) and path not in self.causes)

        # Loaded pattern and the state it leaves in each flop
        self.patterns = {}
        self.states = {}
        for chain in chains:
            bits = [generator.randint(0, 1) for _ in range(self.load_cycles)]
            self.patterns[chain.index] = bits
            for position, flop in enumerate(chain.flops):
                self.states[flop] = bits[self.load_cycles - 1 - position] ^ chain.parities[position]

        # Memory outputs, set to the same random words on both sides
        self.memories = []
        for path, (cell, pins) in sorted(design.cells.items()):
            if not MEMORY.match(cell):
                continue
            if dut_memories.get(path) != cell:
                self.problems.append(f"the netlist has no {cell} {path} like the reference's")
                continue
            model = library[cell]
            for port in model.port_order:
                if model.directions.get(port) == "output":
                    width = len(model.bits(port))
                    word = "".join(str(generator.randint(0, 1)) for _ in range(width))
                    self.memories.append((path, port, f"{width}'b{word}"))
        self.generator = generator

    def reason(self, flop):
        sources = sorted(self.causes.get(flop, ()))
        if not sources:
            return ""
        more = f" and {len(sources) - 2} more" if len(sources) > 2 else ""
        return "behind " + ", ".join(sources[:2]) + more


def check_loadable(library_paths, cells):
    """The bench loads a reference flop through the kit model's inverted data net, which no port reaches"""
    problems = []
    texts = [Path(path).read_text() for path in library_paths]
    for cell in sorted(cells):
        body = next((match.group(0) for text in texts
                     for match in [re.search(rf"^module {re.escape(cell)}\b.*?^endmodule", text, re.S | re.M)]
                     if match), None)
        if body is None or not re.search(r"\bnot\s*\(\s*int_fwire_d\s*,\s*delayed_D\s*\)", body):
            problems.append(f"the model of {cell} has no net int_fwire_d inverting D, "
                            "so the bench cannot load it")
    return problems


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def capture_declarations(module, chains, capture):
    lines = ["  // Reference netlist, clocked only to take the loaded state and to capture",
             "  logic reference_loading = 1'b0;", "  logic reference_load = 1'b0;",
             "  logic reference_capture = 1'b0;"]
    connections = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if port in ("clk", "hclk"):
            lines.append(f"  wire reference_{port} = reference_load | (reference_capture & {port});")
            connections.append(f".{port}(reference_{port})")
        elif port == "scan_en":
            lines.append("  wire reference_scan_en = scan_en | reference_loading;")
            connections.append(".scan_en(reference_scan_en)")
        elif direction == "input":
            connections.append(f".{port}({port})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {capture.top}_reference reference (")
    lines += [f"    {connection}," for connection in connections[:-1]]
    lines += [f"    {connections[-1]}", "  );", ""]

    # Loaded patterns, output polarity and names of each chain
    load = capture.load_cycles
    lines.append(f"  localparam int LOAD_CYCLES = {load};")
    total = sum(len(chain.flops) for chain in chains)
    lines.append(f"  localparam int EXCLUDED_LIMIT = {int(total * EXCLUDED_SHARE)};")
    for chain in chains:
        index = chain.index
        length = len(chain.flops)
        bits = "".join(str(bit) for bit in capture.patterns[index])
        flips = "".join(str(parity ^ chain.parity) for parity in chain.parities)
        lines.append(f"  localparam logic [{load - 1}:0] LOAD_{index} = {load}'b{bits[::-1]};")
        lines.append(f"  localparam logic [{length - 1}:0] FLIP_{index} = {length}'b{flips[::-1]};")
        state = "".join(str(capture.states[flop]) for flop in chain.flops)
        lines.append(f"  localparam logic [{length - 1}:0] STATE_{index} = {length}'b{state[::-1]};")
        lines.append(f"  logic [{length - 1}:0] expected_{index};")
        names = ", ".join(sv_string(flop) for flop in chain.flops)
        lines.append(f"  string names_{index} [0:{length - 1}] = '{{{names}}};")
        lines.append(f"  string causes_{index} [0:{length - 1}] = '{{default: \"\"}};")
    last = max(chain.index for chain in chains)
    for counter in ("compared", "excluded", "wrong", "unknown", "unexplained"):
        lines.append(f"  int {counter} [0:{last}] = '{{default: 0}};")
    lines += ["  int reported = 0;", "  int changed = 0;", ""]

    # One flop's captured bit as it leaves the chain
    lines += [
        "  task automatic compare(int chain, int position, logic out, logic expected, string name, string cause);",
        "    if ($isunknown(expected)) begin",
        "      excluded[chain]++;",
        "      if (cause == \"\") begin",
        "        unexplained[chain]++;",
        "        $display(\"scan capture: excluded %s, unknown in the reference with no state off the chains\",",
        "                 name);",
        "      end else",
        "        $display(\"scan capture: excluded %s, %s\", name, cause);",
        "    end else begin",
        "      compared[chain]++;",
        "      if ($isunknown(out) || out !== expected) begin",
        "        if ($isunknown(out)) unknown[chain]++;",
        "        else wrong[chain]++;",
        "        if (reported < 20)",
        "          $display(\"scan capture: chain %0d flop %0d %s captured %b, the reference %b\",",
        "                   chain, position, name, out, expected);",
        "        reported++;",
        "      end",
        "    end",
        "  endtask",
        "",
    ]
    return lines


def capture_sequence(module, chains, capture):
    lines = ["", "    // Load a pattern into every chain",
             f"    $display(\"scan capture: loading {len(chains)} chains in %0d shift cycles\", LOAD_CYCLES);",
             "    for (int step = 0; step < LOAD_CYCLES; step++) begin", "      @(negedge clk);"]
    lines += [f"      {chain.scan_in} = LOAD_{chain.index}[step];" for chain in chains]
    lines += ["    end", ""]

    # Capture cycle with random data inputs
    lines += ["    // Drop scan_en for one cycle and drive the data inputs", "    @(negedge clk);",
              "    scan_en = 1'b0;"]
    data_inputs = [port for port in module.port_order
                   if module.directions.get(port) == "input" and port not in HELD_INPUTS]
    for port in data_inputs:
        width = len(module.bits(port))
        word = "".join(str(capture.generator.randint(0, 1)) for _ in range(width))
        lines.append(f"    {port} = {width}'b{word};")
    lines.append("")

    # Reference state, through the flops' inverted data nets
    lines += ["    // Give the reference the loaded state", "    #1;", "    reference_loading = 1'b1;"]
    for chain in chains:
        for flop in chain.flops:
            if flop in capture.causes:
                lines.append(f"    force {bench_path('reference', flop)}.int_fwire_d = "
                             f"1'b{1 - capture.states[flop]};")
    lines += ["    #1 reference_load = 1'b1;", "    #1 reference_load = 1'b0;", "    reference_loading = 1'b0;"]
    for chain in chains:
        for flop in chain.flops:
            if flop in capture.causes:
                lines.append(f"    release {bench_path('reference', flop)}.int_fwire_d;")
    lines += ["", "    // Set the memory outputs alike on both sides"]
    for path, port, word in capture.memories:
        lines.append(f"    {bench_path('dut', path)}.{port} = {word};")
        lines.append(f"    {bench_path('reference', path)}.{port} = {word};")
    lines += ["", "    // Capture on both sides", "    reference_capture = 1'b1;", "    @(posedge clk);", "    #1;",
              "    reference_capture = 1'b0;"]
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            if flop in capture.causes:
                lines.append(f"    expected_{chain.index}[{position}] = ~{bench_path('reference', flop)}.QN;")
            else:
                lines.append(f"    expected_{chain.index}[{position}] = 1'bx;")
            reason = capture.reason(flop)
            if reason:
                lines.append(f"    causes_{chain.index}[{position}] = {sv_string(reason)};")
    for chain in chains:
        lines.append(f"    changed += $countones(expected_{chain.index} ^ STATE_{chain.index});")
    lines.append("    $display(\"scan capture: the reference changes %0d flops from their loaded state\", changed);")
    lines += ["", "    // Back to shift mode and compare what comes out", "    @(negedge clk);", "    scan_en = 1'b1;"]
    lines += [f"    {port} = '0;" for port in data_inputs]
    lines += ["    for (int step = 0; step < LOAD_CYCLES; step++) begin"]
    for chain in chains:
        index = chain.index
        length = len(chain.flops)
        position = f"{length - 1} - step"
        lines.append(f"      if (step < {length})")
        lines.append(f"        compare({index}, {position}, {chain.scan_out} ^ FLIP_{index}[{position}], "
                     f"expected_{index}[{position}],")
        lines.append(f"                names_{index}[{position}], causes_{index}[{position}]);")
    lines += ["      @(negedge clk);", "    end", ""]

    # Verdict of the capture
    lines += ["    begin",
              "      int all_compared, all_excluded, all_wrong, all_unknown, all_unexplained, capture_failed;",
              "      all_compared = 0;", "      all_excluded = 0;", "      all_wrong = 0;", "      all_unknown = 0;",
              "      all_unexplained = 0;", "      capture_failed = 0;"]
    for chain in chains:
        index = chain.index
        lines += [f"      all_compared += compared[{index}];", f"      all_excluded += excluded[{index}];",
                  f"      all_wrong += wrong[{index}];", f"      all_unknown += unknown[{index}];",
                  f"      all_unexplained += unexplained[{index}];",
                  f"      if (wrong[{index}] + unknown[{index}] + unexplained[{index}] > 0 || "
                  f"compared[{index}] == 0) begin",
                  f"        $display(\"scan capture: chain {index} FAIL, %0d compared, %0d wrong, %0d unknown, "
                  f"%0d excluded\", compared[{index}], wrong[{index}], unknown[{index}], excluded[{index}]);",
                  "        capture_failed++;", "      end else",
                  f"        $display(\"scan capture: chain {index} pass, %0d compared, %0d excluded\", "
                  f"compared[{index}], excluded[{index}]);"]
    lines += [
        "      $display(\"scan capture: %0d flops compared, %0d excluded (at most %0d), %0d wrong, %0d unknown\",",
        "               all_compared, all_excluded, EXCLUDED_LIMIT, all_wrong, all_unknown);",
        "      if (all_excluded > EXCLUDED_LIMIT)",
        "        $display(\"scan capture: more flops excluded than %0d\", EXCLUDED_LIMIT);",
        "      if (all_unexplained > 0)",
        "        $display(\"scan capture: %0d flops unknown in the reference with no state off the chains\", "
        "all_unexplained);",
        "      if (changed == 0)",
        "        $display(\"scan capture: the capture changed no flop in the reference\");",
        "      if (capture_failed > 0 || all_excluded > EXCLUDED_LIMIT || all_compared == 0 || changed == 0)",
        "        $error(\"scan capture: FAIL, %0d chains\", capture_failed);",
        "      else",
        "        $display(\"scan capture: PASS\");",
        "    end",
    ]
    return lines


def write_bench(path, module, chains, seed, capture=None):
    """A bench that shifts a pseudo-random pattern through every chain and checks what comes out, then
    captures once from a loaded state and checks the captured bits against the reference"""
    random.seed(seed)
    longest = max(len(chain.flops) for chain in chains)
    cycles = longest + PATTERN_BITS
    title = "// Scan shift and capture through every chain" if capture else "// Scan shift through every chain"
    lines = [title, "", "`timescale 1ns/1ps", "", "module scan_bench;", ""]
    for port in module.port_order:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f" [{msb}:{lsb}]"
        lines.append(f"  logic{width} {port};")
    lines += ["", f"  {module.name} dut (.*);", ""]
    if capture:
        lines += capture_declarations(module, chains, capture)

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
    lines.append("    if (cycle <= CYCLES) begin")
    for chain in chains:
        lines.append(f"      {chain.scan_in} <= cycle < CYCLES ? PATTERN_{chain.index}[cycle] : 1'b0;")
    lines.append("    end")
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
    if capture:
        lines += capture_sequence(module, chains, capture)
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
    arguments.add_argument("--reference", action="append", default=[],
                           help="synthesized NETLIST of the level or of a block inside it, for the capture")
    arguments.add_argument("--reference-copy", help="where the bench's renamed copy of the reference goes")
    arguments.add_argument("--seed", type=int, default=1)
    arguments.add_argument("--rename", action="append", default=[],
                           help="OLD=NEW: the reference register OLD is the layout's NEW, a spare flop that a change took")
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

    # Reference of the capture, with the state off the chains that each chained flop sees
    bench_chains = [expected[index] for index in sorted(expected)]
    capture = None
    if not options.reference or not options.reference_copy:
        problems.append("no reference netlist, so no capture can be checked")
    elif bench_chains:
        # Spare flops are in the chains but not in the synthesized netlist
        renames = [tuple(pair.split("=", 1)) for pair in options.rename]
        cells = {instance.name: instance.cell for instance in module.instances}
        spares = {}
        for chain in bench_chains:
            for flop in chain.flops:
                parent, _, leaf = flop.rpartition("/")
                if SPARE_FLOP.match(leaf):
                    owner = cells.get(parent, "?") if parent else options.top
                    spares.setdefault(owner, set()).add(leaf)
        reference_paths, added = add_spares(options.reference, spares, renames, Path(options.reference_copy).parent)
        print(f"scan check: {added} spare flops added to the reference modules with their data inputs low")
        reference = {}
        for path in reference_paths:
            print(f"scan check: reading reference {path}")
            reference.update(read_modules(path))
        if options.top not in reference:
            raise NetlistError(f"no reference netlist has a module {options.top}")
        design = Design(options.top, reference, {**library, **reference})
        capture = Capture(options.top, bench_chains, design, memory_paths(module, library), library, options.seed)
        problems += capture.problems
        problems += check_loadable(options.library, {design.cells[flop][0] for flop in capture.causes})
        behind = sum(1 for sources in capture.causes.values() if sources)
        print(f"scan check: reference {options.top} has {len(capture.causes)} chained registers, "
              f"{behind} of them behind state off the chains")
        print(f"scan check: {len(capture.off_chain)} reference registers off the chains: "
              f"{', '.join(capture.off_chain) or 'none'}")
        print(f"scan check: {len(capture.memories)} memory outputs set alike in the netlist and the reference, "
              f"{capture.behind_memories} chained registers behind them")
        expected_names = len(reference) + sum(1 for name in reference for instance in reference[name].instances
                                              if instance.cell in reference)
        renamed = write_reference(reference_paths, reference, options.reference_copy)
        if renamed != expected_names:
            problems.append(f"renamed {renamed} module names in the reference copy, not {expected_names}")

    # Write the bench
    if bench_chains:
        write_bench(options.bench, module, bench_chains, options.seed, capture)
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
