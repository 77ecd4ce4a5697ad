#!/usr/bin/env python3
"""A copy of a DEF with one component moved, or its outline widened, as a failing case of a check describes it."""

import argparse
import json
import re
import sys
from pathlib import Path


def widen(text, units, case, args):
    """The die and the rows that end at its east edge grow to the case's width, cells unmoved."""
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"edit_def: no DIEAREA in {args.def_path}")
    width = round(case["width_um"] * units)
    if width <= int(die.group(3)):
        sys.exit(f"edit_def: the case's width of {case['width_um']} um does not widen {args.def_path}")
    row = re.compile(r"^(ROW\s+\S+\s+\S+\s+(-?\d+)\s+-?\d+\s+\S+\s+DO\s+)(\d+)(\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+)", re.M)
    rows = list(row.finditer(text))
    east = max(int(m.group(2)) + int(m.group(3)) * int(m.group(5)) for m in rows)
    widened = 0
    for match in reversed(rows):
        x, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5))
        if x + count * step == east:
            text = text[:match.start(3)] + str((width - x) // step) + text[match.end(3):]
            widened += 1
    text = text[:die.start(3)] + str(width) + text[die.end(3):]
    Path(args.out).write_text(text)
    print(f"edit_def: {args.out}: die and {widened} rows widened to {case['width_um']} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = json.loads(Path(args.case).read_text())
    if case["fault"] not in ("move", "outline"):
        sys.exit(f"edit_def: unknown fault {case['fault']}")
    text = Path(args.def_path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if case["fault"] == "outline":
        widen(text, units, case, args)
        return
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
