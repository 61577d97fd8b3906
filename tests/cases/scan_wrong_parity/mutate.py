#!/usr/bin/env python3
"""Chain 0 parity flipped in the chain record"""

import sys
from pathlib import Path


def main():
    source, target = sys.argv[1:3]
    lines = Path(source).read_text().splitlines()
    words = lines[0].split() if lines else []
    if words[:2] != ["chain", "0"] or len(words) != 8:
        sys.exit(f"mutate: {source} does not begin with chain 0")
    words[7] = str(1 - int(words[7]))
    lines[0] = " ".join(words)
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"mutate: chain 0 given parity {words[7]} in {target}")


if __name__ == "__main__":
    main()
