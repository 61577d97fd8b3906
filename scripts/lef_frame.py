#!/usr/bin/env python3
"""Outline and pins of a LEF macro, pins in name order, obstructions left out"""

import re
import sys
from pathlib import Path


def frame(path):
    text = Path(path).read_text()
    match = re.search(r"^MACRO .*?(?=^  OBS|^END )", text, re.S | re.M)
    if not match:
        raise SystemExit(f"lef_frame: {path} has no macro")
    body = match.group(0)
    pins = re.findall(r"^  PIN (\S+)\n.*?^  END \1\n", body, re.S | re.M)
    blocks = {name: re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", body, re.S | re.M).group(0)
              for name in pins}
    head = re.split(r"^  PIN ", body, maxsplit=1, flags=re.M)[0]
    return head + "".join(blocks[name] for name in sorted(blocks))


if __name__ == "__main__":
    sys.stdout.write(frame(sys.argv[1]))
