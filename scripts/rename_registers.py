#!/usr/bin/env python3
"""Copy of a netlist with spare flops under the names of the registers that they took"""

import re
import sys
from pathlib import Path


def main(netlist, renames, output):
    text = Path(netlist).read_text()
    for line in Path(renames).read_text().splitlines():
        if not line.strip():
            continue
        register, spare = line.split()
        pattern = re.compile(rf"(?<![\w$]){re.escape(spare)}(?=\s*\()")
        text, count = pattern.subn(lambda match: f"\\{register} ", text)
        if count != 1:
            raise SystemExit(f"rename: {spare} is {count} instances in {netlist}, not one")
        print(f"rename: spare flop {spare} takes the name {register}")
    Path(output).write_text(text)


if __name__ == "__main__":
    main(*sys.argv[1:4])
