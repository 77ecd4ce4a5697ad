#!/usr/bin/env python3
"""A copy of a DEF with one component moved, as a failing case of a check describes it."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = json.loads(Path(args.case).read_text())
    if case["fault"] != "move":
        sys.exit(f"edit_def: unknown fault {case['fault']}")
    text = Path(args.def_path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placement = re.compile(r"(-\s+" + re.escape(case["instance"]) + r"\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
    match = placement.search(text)
    if not match:
        sys.exit(f"edit_def: no placed component {case['instance']} in {args.def_path}")
    x = int(match.group(2)) + round(case["dx_um"] * units)
    text = text[:match.start(2)] + str(x) + text[match.end(2):]
    Path(args.out).write_text(text)
    print(f"edit_def: {args.out}: {case['instance']} moved {case['dx_um']} um east")


if __name__ == "__main__":
    main()
