#!/usr/bin/env python3
"""Voltage sources of the drop analysis at the bumps of the bump map."""

import argparse
import csv
import json
import sys
from pathlib import Path

from ir_map import die_size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--out", required=True, type=Path, help="folder for VDD.vsrc and VSS.vsrc")
    parser.add_argument("--case", help="a failing case that takes bumps of one net away")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    with open(args.bumps) as table:
        bumps = list(csv.DictReader(line for line in table if not line.startswith("#")))
    if args.case:
        case = json.loads(Path(args.case).read_text())
        if case["fault"] != "drop_bumps":
            raise ValueError(f"unknown fault {case['fault']}")
        bumps = [bump for bump in bumps
                 if bump["net"] != case["net"] or float(bump["x_um"]) < case["keep_west_of_um"]]
        print(f"NOTE {case['net']} bumps east of {case['keep_west_of_um']} um taken away")
    for net, volts in (("VDD", args.supply), ("VSS", 0.0)):
        rail = [bump for bump in bumps if bump["net"] == net]
        outside = [bump["bump"] for bump in rail
                   if not (0 <= float(bump["x_um"]) <= width and 0 <= float(bump["y_um"]) <= height)]
        with open(args.out / f"{net}.vsrc", "w") as sources:
            for bump in rail:
                sources.write(f"{float(bump['x_um']):.3f}, {float(bump['y_um']):.3f}, "
                              f"{float(bump['pad_um']):.3f}, {volts}\n")
        print(f"FIGURE ir_bumps_{net} {len(rail)}")
        verdict = "PASS" if rail and not outside else "FAIL"
        detail = f", {len(outside)} outside the die of {width:.3f} x {height:.3f} um" if outside else ""
        print(f"{verdict} bumps_{net} {len(rail)} bumps feed {net}{detail}")
    print("END bumps")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL bumps {error}")
        print("END bumps")
        sys.exit(1)
