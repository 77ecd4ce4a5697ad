#!/usr/bin/env python3
"""Targets that sign-off does not measure: partition utilization, channel widths and SLVT share."""

import argparse
import re
import sys

from layout import Layout
from netlist import Lef, read_netlist, top_module

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

lines = []


def emit(line):
    print(line)
    lines.append(line)


def utilization(phy_def, lef, low_pct, high_pct):
    layout = Layout(phy_def)
    ys = sorted({row[2] for row in layout.rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:])) / layout.units if len(ys) > 1 else 0.27
    x0, y0, x1, y1 = layout.core(row_height)
    core_area = (x1 - x0) * (y1 - y0)
    used = 0.0
    missing = set()
    for _, master, _, _, _ in layout.components:
        macro = lef.macros.get(master)
        if macro is None:
            missing.add(master)
            continue
        if macro["class"].startswith("CORE SPACER"):
            continue
        width, height = macro["size"]
        used += width * height
    if missing:
        emit(f"FAIL utilization no abstract of {', '.join(sorted(missing)[:5])}")
        return None
    percent = 100.0 * used / core_area
    emit(f"FIGURE phy_utilization_pct {percent:.2f}")
    emit(f"FIGURE phy_core_area_um2 {core_area:.1f}")
    verdict = "PASS" if low_pct <= percent <= high_pct else "FAIL"
    emit(f"{verdict} utilization {percent:.2f}% of the {x1 - x0:.3f} x {y1 - y0:.3f} um core "
          f"(cells, taps and banks), {low_pct:g} to {high_pct:g}%")
    return percent


def channels(top_def, phy_def, block, limit_um):
    width = Layout(phy_def).die
    width = width[2] - width[0]
    placements = [c for c in Layout(top_def).components if c[1] == block]
    if not placements:
        emit(f"FAIL channels no placement of {block} in {top_def}")
        return []
    rows = {}
    for name, _, x, y, _ in placements:
        rows.setdefault(round(y, 3), []).append((x, name))
    widest = None
    found = []
    for y in sorted(rows):
        row = sorted(rows[y])
        for (x_west, west), (x_east, east) in zip(row, row[1:]):
            gap = x_east - (x_west + width)
            found.append((west, east, gap))
            widest = gap if widest is None else max(widest, gap)
            verdict = "PASS" if 0.0 <= gap <= limit_um + 1e-6 else "FAIL"
            emit(f"{verdict} channel_{west}_{east} {gap:.3f} um between {west} and {east}, at most {limit_um:g} um")
    if widest is None:
        emit("FAIL channels no two partitions share a row")
    else:
        emit(f"FIGURE channel_widest_um {widest:.3f}")
    emit(f"FIGURE phy_placements {len(placements)}")
    return found


def threshold_counts(path, module_name=None):
    module = top_module(read_netlist(path), module_name)
    counts = {"cells": 0, "slvt": 0}
    blocks = {}
    for inst in module.instances:
        match = CELL.search(inst.master)
        if match:
            if PHYSICAL.match(inst.master):
                continue
            counts["cells"] += 1
            counts["slvt"] += match.group(1) == "SL"
        else:
            blocks[inst.master] = blocks.get(inst.master, 0) + 1
    return module, counts, blocks


def slvt(phy_netlist, top_netlist, block, limit_pct):
    _, phy, _ = threshold_counts(phy_netlist, block)
    _, top, blocks = threshold_counts(top_netlist)
    placements = blocks.get(block, 0)
    if placements == 0:
        emit(f"FAIL slvt the top netlist places no {block}")
    cells = top["cells"] + placements * phy["cells"]
    share = 100.0 * (top["slvt"] + placements * phy["slvt"]) / cells if cells else 0.0
    for level, counts in (("phy", phy), ("top", top)):
        own = 100.0 * counts["slvt"] / counts["cells"] if counts["cells"] else 0.0
        emit(f"FIGURE slvt_{level}_pct {own:.2f}")
    emit(f"FIGURE slvt_pct {share:.2f}")
    emit(f"FIGURE slvt_instances {cells}")
    verdict = "PASS" if cells and share <= limit_pct else "FAIL"
    emit(f"{verdict} slvt {share:.2f}% of {cells} instances over {placements} partitions and the top, "
          f"at most {limit_pct:g}%")
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phy-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--phy-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--block", default="fxs_phy")
    parser.add_argument("--utilization-pct", type=float, nargs=2, default=(53.0, 55.0), metavar=("LOW", "HIGH"))
    parser.add_argument("--channel-um", type=float, default=12.0)
    parser.add_argument("--slvt-pct", type=float, default=32.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = Lef(args.lefs)
    for name, path in (("partition layout", args.phy_def), ("top layout", args.top_def),
                       ("partition netlist", args.phy_netlist), ("top netlist", args.top_netlist)):
        emit(f"NOTE {name}: {path}")
    steps = (("utilization", lambda: utilization(args.phy_def, lef, *args.utilization_pct)),
             ("channels", lambda: channels(args.top_def, args.phy_def, args.block, args.channel_um)),
             ("slvt", lambda: slvt(args.phy_netlist, args.top_netlist, args.block, args.slvt_pct)))
    for name, step in steps:
        try:
            step()
        except (OSError, ValueError, KeyError) as error:
            emit(f"FAIL {name} {error}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    emit("END targets")


if __name__ == "__main__":
    main()
