#!/usr/bin/env python3
"""Inverted gate in front of an ungated flop"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from netlist import Netlist, read_modules  # noqa: E402

COMPLEMENTS = {"AND2": "NAND2x2", "NAND2": "AND2x2", "OR2": "NOR2x2", "NOR2": "OR2x2"}
CLOCK_PATH = re.compile(r"^(BUF|HB|INV|CKINV)")


def clock_gated(netlist, drivers, flop):
    """Whether a clock gate lies between the flop and the clk port"""
    net = netlist.pins[(flop, "CLK")]
    while True:
        instance, _ = drivers.get(net, (None, None))
        if instance == "port":
            return False
        if instance is None or not CLOCK_PATH.match(instance.cell):
            return True
        net = netlist.pins[(instance.name, "A")]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: mutate.py NETLIST DESIGN OUTPUT MODELS...")
    source, design, target = sys.argv[1:4]
    library = {}
    for models in sys.argv[4:]:
        library.update(read_modules(models, structural=False))
    module = read_modules(source)[design]
    netlist = Netlist(module, library)
    drivers = {net: found[0] for net, found in netlist.drivers.items()}

    # Pick the first ungated scan flop whose D comes straight from a two-input AND or OR
    victim = None
    for flop in sorted(instance.name for instance in module.instances if instance.cell.startswith("SDF")):
        gate, _ = drivers.get(netlist.pins[(flop, "D")], (None, None))
        if gate in (None, "port"):
            continue
        kind = re.match(r"^(N?AND2|N?OR2)x", gate.cell)
        if kind and not clock_gated(netlist, drivers, flop):
            victim = (flop, gate, kind.group(1))
            break
    if victim is None:
        sys.exit(f"mutate: no ungated flop in {source} takes D from a two-input AND or OR")
    flop, gate, kind = victim

    # Swap the gate's cell for its complement of the same threshold voltage
    flavour = gate.cell[gate.cell.index("_ASAP7"):]
    complement = COMPLEMENTS[kind] + flavour
    text = Path(source).read_text()
    pattern = re.compile(r"^(\s*)" + re.escape(gate.cell) + r"(\s+\\?" + re.escape(gate.name) + r"\s)", re.M)
    text, found = pattern.subn(rf"\g<1>{complement}\g<2>", text)
    if found != 1:
        sys.exit(f"mutate: found {gate.name} {found} times in {source}")
    Path(target).write_text(text)
    print(f"mutate: {gate.name} is now a {complement}, in front of D of {flop}")


if __name__ == "__main__":
    main()
