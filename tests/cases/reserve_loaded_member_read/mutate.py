#!/usr/bin/env python3
"""Lane parasitics with the member table's read data nets loaded twenty times over"""

import re
import sys
from pathlib import Path

INSTANCE = "u_member_table.u_macro"
PIN = "rd_out"
FACTOR = 20.0


def main():
    source, target = sys.argv[1:3]
    lines = Path(source).read_text().splitlines()

    # Names of the macro instance, directly or through the name map
    names = {INSTANCE}
    for line in lines:
        match = re.match(r"^(\*\d+)\s+(\S+)$", line)
        if match and match.group(2).replace("\\", "") == INSTANCE:
            names.add(match.group(1))

    # Nets that the macro's read data pins drive
    nets = set()
    net = None
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"]:
            net = words[1]
        elif net and words[:1] == ["*I"] and len(words) >= 2:
            owner, _, pin = words[1].replace("\\", "").rpartition(":")
            if owner in names and pin.startswith(PIN):
                nets.add(net)
    if not nets:
        sys.exit(f"mutate: no net on {INSTANCE}:{PIN} in {source}")

    # Scale their capacitance and resistance
    inside = section = None
    scaled = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["*D_NET"]:
            inside = words[1] in nets
            if inside:
                lines[number] = f"*D_NET {words[1]} {float(words[2]) * FACTOR:g}"
            continue
        if not inside:
            continue
        if words[:1] == ["*END"]:
            inside = False
        elif words and words[0] in ("*CAP", "*RES", "*CONN"):
            section = words[0]
        elif section in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * FACTOR:g}"
            lines[number] = " ".join(words)
            scaled += 1
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"mutate: {len(nets)} nets of {INSTANCE}:{PIN}, {scaled} values scaled by {FACTOR:g} into {target}")


if __name__ == "__main__":
    main()
