#!/usr/bin/env python3
"""SI of a flop in mid-chain taken from two flops earlier"""

import re
import sys
from pathlib import Path


def instance_span(text, name):
    match = re.search(r"\n \w+ \\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"mutate: no instance {name}")
    return match.start(1), match.end(1)


def main():
    netlist, chains, broken = sys.argv[1:4]
    text = Path(netlist).read_text()
    lines = Path(chains).read_text().splitlines()
    if not lines or not lines[0].startswith("chain 0 "):
        sys.exit(f"mutate: {chains} does not begin with chain 0")
    length = int(lines[0].split()[5])
    flops = [line.split()[1] for line in lines[1:1 + length]]
    middle = length // 2
    victim, source = flops[middle], flops[middle - 2]

    begin, end = instance_span(text, source)
    output = re.search(r"\.QN\(([^()]*)\)", text[begin:end]).group(1)
    begin, end = instance_span(text, victim)
    body = re.sub(r"\.SI\([^()]*\)", f".SI({output})", text[begin:end])
    Path(broken).write_text(text[:begin] + body + text[end:])
    print(f"mutate: SI of {victim} now comes from {source} ({output})")


if __name__ == "__main__":
    main()
