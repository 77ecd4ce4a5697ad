#!/usr/bin/env python3
"""Simulation models of the kit's cells for every threshold the netlists use."""

import argparse
import re
import sys
from pathlib import Path

# The kit ships functional models for RVT only. The other thresholds have the same
# functions, so their models are the RVT text with the suffix of the module names changed.
SUFFIXES = ("R", "L", "SL")

# Cells without function (taps, fill and decap) have no model in the kit's function files.
EMPTY_CELLS = ["TAPCELL_ASAP7_75t", "FILLERxp5_ASAP7_75t", "FILLER_ASAP7_75t",
               "DECAPx1_ASAP7_75t", "DECAPx2_ASAP7_75t", "DECAPx4_ASAP7_75t",
               "DECAPx6_ASAP7_75t", "DECAPx10_ASAP7_75t"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's folder of cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"cell_models: no cell models in {args.kit}")

    text = "\n".join(source.read_text() for source in sources)
    modules = re.findall(r"^module\s+(\w+_ASAP7_75t)_R\b", text, re.M)

    with open(args.out, "w") as out:
        for suffix in SUFFIXES:
            renamed = re.sub(r"(\w+_ASAP7_75t)_R\b", rf"\1_{suffix}", text)
            out.write(renamed)
            out.write("\n")
            for cell in EMPTY_CELLS:
                if cell not in modules:
                    out.write(f"module {cell}_{suffix};\nendmodule\n")
    print(f"cell_models: {len(modules)} cells in {len(SUFFIXES)} thresholds")


if __name__ == "__main__":
    main()
