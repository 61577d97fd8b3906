#!/usr/bin/env python3
"""Stitched copy of a placed netlist"""

import re
import sys
from pathlib import Path

CHAINS = 4


def main():
    source, netlist_out, chains_out = sys.argv[1:4]
    blocks = [argument.split("=") for argument in sys.argv[4:]]
    text = Path(source).read_text()

    # Find the scan flops in netlist order
    flop = re.compile(r"\n (SDF[HL]\w+) (\\\S+|\S+)\s+\((.*?)\);", re.S)
    flops = []
    for match in flop.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        flops.append((match.group(2).lstrip("\\"), match.group(1), pins["QN"], match.start(3), match.end(3)))
    if not flops:
        sys.exit("stitch: no scan flop")
    print(f"stitch: {len(flops)} scan flops into {CHAINS} chains")

    # Cut the flops into chains of nearly equal length
    chains = []
    start = 0
    for index in range(CHAINS):
        length = len(flops) // CHAINS + (1 if index < len(flops) % CHAINS else 0)
        chains.append(flops[start:start + length])
        start += length

    # Connect each SI to the previous flop's QN, the first to the chain's input
    edits = []
    for index, chain in enumerate(chains):
        previous = f"scan_in[{index}]"
        for name, cell, output, begin, end in chain:
            body = re.sub(r"\.SI\([^()]*\)", f".SI({previous})", text[begin:end])
            edits.append((begin, end, body))
            previous = output
    for begin, end, body in sorted(edits, reverse=True):
        text = text[:begin] + body + text[end:]

    # Drive each output from the chain's last flop, chain 1 through an inverter
    for index, chain in enumerate(chains):
        driver = re.compile(r"\n (BUF\w+) (\S+) \(\.A\([^()]*\),\s*\.Y\(scan_out\[" + str(index) + r"\]\)\);")
        match = driver.search(text)
        if not match:
            sys.exit(f"stitch: no buffer drives scan_out[{index}]")
        cell = "INVx1_ASAP7_75t_R" if index == 1 else match.group(1)
        text = text[:match.start()] + f"\n {cell} {match.group(2)} (.A({chain[-1][2]}),\n    .Y(scan_out[{index}]));" \
            + text[match.end():]
    Path(netlist_out).parent.mkdir(parents=True, exist_ok=True)
    Path(netlist_out).write_text(text)

    # Write the chain record as the layout does
    lines = []
    for index, chain in enumerate(chains):
        parity = (len(chain) + (1 if index == 1 else 0)) % 2
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] flops {len(chain)} parity {parity}")
        lines += [f"  {position} {name} {cell} {position % 2}" for position, (name, cell, _, _, _) in enumerate(chain)]

    # Add the chains that pass through each block, four a block in the order given
    for number, (instance, block_chains) in enumerate(blocks):
        for line in Path(block_chains).read_text().splitlines():
            words = line.split()
            if words[0] == "chain":
                index = CHAINS * (number + 1) + int(words[1])
                lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] flops {words[5]} parity {words[7]}")
            else:
                lines.append(f"  {words[0]} {instance}/{words[1]} {words[2]} {words[3]}")
    Path(chains_out).write_text("\n".join(lines) + "\n")
    print(f"stitch: {netlist_out} and {chains_out}")


if __name__ == "__main__":
    main()
