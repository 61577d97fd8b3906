#!/usr/bin/env python3
"""Revision B design descriptions from revision A's"""

import json
import sys
from pathlib import Path

LEVELS = ("asu_lane", "asu_pool", "asu")
PATCHED = ("rtl/", "model/", "tb/")
COPY = "build/eco/src/"
EXTRA_TEST = "+test=saturation"


def patched(path):
    if path.startswith(PATCHED) and not path.startswith("tb/models/"):
        return COPY + path
    return path


def convert(design):
    design["files"] = [patched(path) for path in design["files"]]
    if "model" in design:
        design["model"] = patched(design["model"])
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    if EXTRA_TEST not in bench["plusargs"]:
        bench["plusargs"].append(EXTRA_TEST)
    return design


def main():
    root = Path(__file__).resolve().parent.parent
    check = "--check" in sys.argv
    stale = []
    for level in LEVELS:
        source = root / "designs" / f"{level}.json"
        target = root / "designs" / f"{level}_revb.json"
        text = json.dumps(convert(json.loads(source.read_text())), indent=2) + "\n"
        if check:
            if not target.exists() or target.read_text() != text:
                stale.append(target.name)
        else:
            target.write_text(text)
            print(f"revb designs: wrote {target.relative_to(root)}")
    if stale:
        print(f"revb designs: FAIL, out of date: {', '.join(stale)}")
        sys.exit(1)
    if check:
        print("revb designs: PASS")


if __name__ == "__main__":
    main()
