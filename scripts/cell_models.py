#!/usr/bin/env python3
"""Cell models of every threshold voltage"""

import re
import sys
from pathlib import Path

MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
PHYSICAL_CELLS = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
SUFFIXES = ["R", "L", "SL"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py MODEL_DIR OUTPUT")
    model_dir = Path(sys.argv[1])
    output = Path(sys.argv[2])

    # Split each file into primitives and cells, keeping each primitive once
    primitives = {}
    cells = []
    block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
    for name in MODEL_FILES:
        path = model_dir / name
        if not path.exists():
            sys.exit(f"cell models: {path} is missing")
        text = path.read_text()
        found = 0
        for match in block.finditer(text):
            kind, cell = match.group(1), match.group(2)
            found += 1
            if kind == "primitive":
                primitives.setdefault(cell, match.group(0))
            elif cell.endswith("_ASAP7_75t_R"):
                cells.append(match.group(0))
            else:
                sys.exit(f"cell models: {name} has a module {cell} of no known flavour")
        if found == 0:
            sys.exit(f"cell models: no cell found in {name}")

    # Write the RVT cells and their LVT and SLVT twins, which share the function
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for suffix in SUFFIXES:
        for cell in cells:
            lines.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", cell))
        for cell in PHYSICAL_CELLS:
            lines.append(f"module {cell}_ASAP7_75t_{suffix};\nendmodule")
    lines.append("`endcelldefine")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"cell models: {len(cells)} cells in {len(SUFFIXES)} flavours and {len(primitives)} primitives in {output}")


if __name__ == "__main__":
    main()
