#!/usr/bin/env python3
"""Worst static drop of each rail of the top grid, with where it is, and a map of it."""

import argparse
import csv
import pathlib

from raster import write_png

# The top's share of the drop limit, in percent of the supply, at each power scale
LIMIT_PCT = {"1.00": 2.0, "1.25": 2.5}


def read_table(path, delimiter=","):
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter=delimiter))


def region_of(x, y, floorplan, partitions):
    for name, (x0, y0, x1, y1) in partitions.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    if floorplan["spine_bottom"] <= y <= floorplan["spine_top"]:
        return "the spine"
    if x < floorplan["margin_west"]:
        return "the west margin"
    return "a channel or margin"


def partition_boxes(floorplan):
    boxes = {}
    lower = floorplan["margin_south"]
    upper = floorplan["spine_top"]
    for column in range(4):
        x0 = floorplan["margin_west"] + column * floorplan["column_pitch"]
        x1 = x0 + floorplan["phy_width"]
        boxes[f"u_phy{column}"] = (x0, upper, x1, upper + floorplan["phy_height"])
        boxes[f"u_phy{column + 4}"] = (x0, lower, x1, lower + floorplan["phy_height"])
    return boxes


def drops(path, net, supply):
    for row in read_table(path):
        volts = float(row["Voltage"])
        drop = supply - volts if net == "VDD" else volts
        yield row["Instance"], float(row["X location"]), float(row["Y location"]), drop


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 200, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def draw_map(path, nodes, floorplan, partitions, bumps, net, scale_mv):
    """One pixel a micron: partitions filled with their sink's drop, row taps as dots, the rail's bumps outlined."""
    width = round(floorplan["die_width"])
    height = round(floorplan["die_height"])
    pixels = [[(30, 30, 30)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, rgb):
        for y in range(max(0, round(y0)), min(height, round(y1))):
            row = pixels[height - 1 - y]
            for x in range(max(0, round(x0)), min(width, round(x1))):
                row[x] = rgb

    for instance, x, y, drop in nodes:
        rgb = colour(drop * 1000 / scale_mv)
        if instance in partitions:
            fill(*partitions[instance], rgb)
        else:
            fill(x - 1, y - 1, x + 2, y + 2, rgb)
    for bump in bumps:
        if bump["net"] != net:
            continue
        x, y, half = float(bump["x_um"]), float(bump["y_um"]), float(bump["pad_um"]) / 2
        for x0, y0, x1, y1 in (
            (x - half, y - half, x + half, y - half + 1),
            (x - half, y + half - 1, x + half, y + half),
            (x - half, y - half, x - half + 1, y + half),
            (x + half - 1, y - half, x + half, y + half),
        ):
            fill(x0, y0, x1, y1, (255, 255, 255))
    write_png(path, pixels, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="runs.tsv of the drop analysis")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    floorplan = {row["item"]: float(row["value_um"]) for row in read_table(args.floorplan, "\t")}
    partitions = partition_boxes(floorplan)
    bumps = read_table(args.bumps)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rows = []
    for run in read_table(args.runs, "\t"):
        model, net, scale = run["model"], run["net"], run["scale"]
        nodes = list(drops(run["voltage_file"], net, args.supply))
        if model == "spread":
            # The partition's own node only joins its pins here, so its loads tell where the drop is.
            nodes = [node for node in nodes if node[0] not in partitions]
        worst = max(nodes, key=lambda node: node[3])
        inside = [node for node in nodes if region_of(node[1], node[2], floorplan, partitions) in partitions]
        worst_sink = max(inside, key=lambda node: node[3])
        limit = LIMIT_PCT[scale]
        rows.append({
            "model": model,
            "net": net,
            "scale": scale,
            "worst_mv": f"{worst[3] * 1000:.2f}",
            "worst_pct": f"{worst[3] / args.supply * 100:.2f}",
            "limit_pct": f"{limit:.1f}",
            "verdict": "met" if worst[3] / args.supply * 100 <= limit else "missed",
            "instance": worst[0],
            "x_um": f"{worst[1]:.1f}",
            "y_um": f"{worst[2]:.1f}",
            "region": region_of(worst[1], worst[2], floorplan, partitions),
            "worst_partition": region_of(worst_sink[1], worst_sink[2], floorplan, partitions),
            "partition_x_um": f"{worst_sink[1]:.1f}",
            "partition_y_um": f"{worst_sink[2]:.1f}",
            "partition_mv": f"{worst_sink[3] * 1000:.2f}",
            "partition_pct": f"{worst_sink[3] / args.supply * 100:.2f}",
        })
        scale_mv = args.supply * LIMIT_PCT["1.25"] * 10
        draw_map(out / f"{model}_{net}_{scale.replace('.', 'p')}.png", nodes, floorplan, partitions, bumps, net, scale_mv)

    with open(out / "summary.tsv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(
            f"{row['model']} {row['net']} x{row['scale']}: {row['worst_mv']} mV ({row['worst_pct']} %, limit {row['limit_pct']} %, "
            f"{row['verdict']}) at {row['instance']} ({row['x_um']}, {row['y_um']}) in {row['region']}; "
            f"worst in a partition {row['partition_mv']} mV ({row['partition_pct']} %) in {row['worst_partition']} "
            f"({row['partition_x_um']}, {row['partition_y_um']})"
        )


if __name__ == "__main__":
    main()
