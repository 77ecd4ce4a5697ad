#!/usr/bin/env python3
"""Partition outline from the measured area of a routed partition, written with the floorplan settings as Tcl."""

import argparse
import json
import math
import pathlib
import re
import tomllib


def macro_size(lef_path, master):
    text = pathlib.Path(lef_path).read_text()
    match = re.search(rf"MACRO {master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"floorplan_size: no SIZE for {master} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


ROW_HEIGHT_UM = 0.27


def on_grid(value, grid):
    """Round up to the grid, in whole nanometres so that 8.64 x 11 stays 95.04."""
    steps = math.ceil(round(value / grid, 6))
    return round(steps * grid, 3)


def outline(settings, macro_width, macro_height):
    rules = settings["outline"]
    macros = settings["macros"]
    macro_area = macros["count"] * macro_width * macro_height
    core_area = rules["occupied_um2"] / rules["utilization"]

    # The banks stand two high at each edge, between the ingress and the output band.
    stack = 2 * macro_height + macros["stack_gap_um"] + 2 * macros["halo_um"]
    least_height = on_grid(stack + 2 * rules["band_min_um"], rules["y_grid_um"])
    height = rules["height_um"]
    if height < least_height or abs(height / rules["y_grid_um"] - round(height / rules["y_grid_um"])) > 1e-6:
        raise SystemExit(f"floorplan_size: a height of {height} um is off the grid or below the "
                         f"{least_height} um that the bank stack needs")

    # The core is one row short of the die at the north and south edges.
    core_height = height - 2 * ROW_HEIGHT_UM
    steps = core_area / core_height / rules["x_grid_um"]
    width = min((math.floor(steps), math.ceil(steps)),
                key=lambda count: abs(count * rules["x_grid_um"] * core_height - core_area))
    width = round(width * rules["x_grid_um"], 3)
    return {
        "macro_area_um2": round(macro_area, 4),
        "core_area_target_um2": round(core_area, 2),
        "least_height_um": least_height,
        "die_width_um": width,
        "die_height_um": height,
        "core_area_um2": round(width * core_height, 2),
        "utilization_estimate": round(rules["occupied_um2"] / (width * core_height), 4),
        "macro_width_um": macro_width,
        "macro_height_um": macro_height,
    }


def tcl_value(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    return "{" + text + "}" if re.search(r"[\s\[\]$\"{}]", text) or not text else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--synth", required=True, help="area summary of synthesis (JSON)")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(pathlib.Path(args.settings).read_text())
    synth = json.loads(pathlib.Path(args.synth).read_text())
    width, height = macro_size(args.macro_lef, settings["macros"]["master"])
    if synth["macros"] != settings["macros"]["count"]:
        raise SystemExit(f"floorplan_size: the netlist holds {synth['macros']} macros, the settings expect "
                         f"{settings['macros']['count']}")
    derived = outline(settings, width, height)

    lines = []
    for section, values in settings.items():
        for key, value in values.items():
            lines.append(f"set floorplan({section}.{key}) {tcl_value(value)}")
    for key, value in derived.items():
        lines.append(f"set floorplan({key}) {tcl_value(value)}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    record = {"synth": synth, "settings": settings, **derived}
    pathlib.Path(args.json).write_text(json.dumps(record, indent=2) + "\n")
    print(f"floorplan: {synth['cells']} cells of {synth['cell_area_um2']:.1f} um2, "
          f"{synth['macros']} banks of {width} x {height} um, core target {derived['core_area_target_um2']:.0f} um2, "
          f"outline {derived['die_width_um']} x {derived['die_height_um']} um, core {derived['core_area_um2']:.0f} um2 "
          f"({100 * derived['utilization_estimate']:.2f}% of the measured area)")


if __name__ == "__main__":
    main()
