#!/usr/bin/env python3
"""A copy of a good hand-off view with the fault of one case: a pin moved or an arc removed."""

import argparse
import json
import re
from pathlib import Path


def move_pin(text, case):
    lines = text.splitlines()
    inside = moved = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", case["pin"]]:
            inside = True
        elif inside and words[:2] == ["END", case["pin"]]:
            break
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            dx, dy = case.get("dx_um", 0.0), case.get("dy_um", 0.0)
            lines[index] = f"        RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"
            moved = True
    if not moved:
        raise SystemExit(f"edit_view: no pin {case['pin']} with shapes")
    return "\n".join(lines) + "\n"


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise SystemExit("edit_view: unbalanced braces")


def remove_arc(text, case):
    pin = re.search(rf'pin\s*\(\s*"?{re.escape(case["pin"])}"?\s*\)\s*\{{', text)
    if pin is None:
        raise SystemExit(f"edit_view: no pin {case['pin']}")
    end = group_end(text, pin.start())
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", text[pin.start():end]):
        start = pin.start() + timing.start()
        stop = group_end(text, start)
        if re.search(rf"timing_type\s*:\s*{case['timing_type']}\s*;", text[start:stop]):
            return text[:start] + text[stop:]
    raise SystemExit(f"edit_view: {case['pin']} has no {case['timing_type']} arc")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    case = json.loads(Path(args.case).read_text())
    edits = {"move_pin": move_pin, "remove_arc": remove_arc}
    text = edits[case["edit"]](Path(args.view).read_text(), case)
    Path(args.out).write_text(text)
    print(f"edit_view: {args.out}, {case['edit']} on {case['pin']}")


if __name__ == "__main__":
    main()
