#!/usr/bin/env python3
"""Layout of a routed DEF with the cells' own GDS, in the design's top cell."""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells")
    parser.add_argument("--allow-empty", default="", help="cells without GDS that may stay empty (regex)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # LEF paths are given whole, so the result does not depend on the DEF's folder.
    options.lefdef_config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in args.lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_path, options)
    top_index = layout.cell(args.top).cell_index()

    # The DEF reader draws each cell from its LEF; those drawings give way to the cells' GDS,
    # but the vias that the reader made from the LEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name != args.top and cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no GDS and stays empty, as allowed")
            else:
                print(f"gds: {cell.name} has no GDS")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, nothing written")

    merged.write(args.output)
    print(f"gds: {args.output}, top cell {args.top}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
