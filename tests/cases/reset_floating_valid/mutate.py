#!/usr/bin/env python3
"""Open D pin on lane 0's output valid register"""

import re
import sys
from pathlib import Path

REGISTER = "g_action[0].u_action_reg.valid_s18"


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()
    match = re.search(r"\n\s*\w+\s+\\?" + re.escape(REGISTER) + r"\S*\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"mutate: no register {REGISTER} in {source}")
    body = re.sub(r"\.D\([^()]*\)", ".D()", match.group(1))
    if body == match.group(1):
        sys.exit(f"mutate: {REGISTER} has no D pin")
    Path(target).write_text(text[:match.start(1)] + body + text[match.end(1):])
    print(f"mutate: D of {REGISTER} left open in {target}")


if __name__ == "__main__":
    main()
