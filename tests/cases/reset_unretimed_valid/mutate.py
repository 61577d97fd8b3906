#!/usr/bin/env python3
"""Lane output valid loaded on the synchronized reset instead of the retimed one"""

import re
import sys
from pathlib import Path

REGISTER = "req_valid"
RETIMING_FLOP = "reset"
SYNCHRONIZED_RESET = "rst_n"


def instance(text, name):
    match = re.search(r"\n\s*\w+\s+\\?" + re.escape(name) + r"\$\S*\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"mutate: no flop {name}")
    return match


def pin(body, name):
    match = re.search(r"\." + name + r"\(\s*(\S+?)\s*\)", body)
    if not match:
        sys.exit(f"mutate: no pin {name}")
    return match.group(1)


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()

    # Find the retimed reset and the gate in front of the register's D
    retimed = pin(instance(text, RETIMING_FLOP).group(1), "QN")
    data = pin(instance(text, REGISTER).group(1), "D")
    gate = re.search(r"\n\s*\w+\s+\S+\s+\(([^;]*\.Y\(\s*" + re.escape(data) + r"\s*\)[^;]*)\);", text)
    if not gate:
        sys.exit(f"mutate: no gate drives {data}")

    # Take the synchronized reset in place of the retimed one, which has the same polarity
    body, count = re.subn(r"\(\s*" + re.escape(retimed) + r"\s*\)", f"({SYNCHRONIZED_RESET})", gate.group(1))
    if count != 1:
        sys.exit(f"mutate: the gate in front of {REGISTER} takes {retimed} {count} times, not once")
    Path(target).write_text(text[:gate.start(1)] + body + text[gate.end(1):])
    print(f"mutate: {REGISTER} takes {SYNCHRONIZED_RESET} in place of {retimed} in {target}")


if __name__ == "__main__":
    main()
