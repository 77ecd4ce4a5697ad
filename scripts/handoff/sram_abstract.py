#!/usr/bin/env python3
"""Layout of the top with each empty SRAM cell filled from the SRAM's LEF abstract."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    abstract = db.Layout()
    abstract.read(args.lef, technology.load_layout_options)
    source = abstract.cell(args.cell)
    if source is None or source.is_empty():
        sys.exit(f"sram abstract: {args.lef} holds no shapes of {args.cell}")

    layout = db.Layout()
    layout.read(args.gds)
    target = layout.cell(args.cell)
    if target is None:
        sys.exit(f"sram abstract: {args.gds} has no cell {args.cell}")
    if not target.is_empty():
        sys.exit(f"sram abstract: {args.cell} already holds a layout")
    target.copy_shapes(source)

    layout.write(args.output)
    placements = sum(1 for _ in target.each_parent_inst())
    print(f"sram abstract: {args.output}, {args.cell} drawn from its LEF, placed in {placements} parents")


if __name__ == "__main__":
    main()
