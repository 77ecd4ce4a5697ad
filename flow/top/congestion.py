#!/usr/bin/env python3
"""Horizontal wires across the spine from the global route's guides, against the tracks that the grid leaves free."""

import argparse
import collections
import csv
import pathlib
import re

from raster import write_png

HORIZONTAL = ("M2", "M4", "M6")
# Pins at the die edge are left out of the peak, so that it counts wires along the spine.
EDGE_UM = 2.0


def read_floorplan(path):
    with open(path) as table:
        return {row["item"]: float(row["value_um"]) for row in csv.DictReader(table, delimiter="\t")}


def read_def(path):
    """Track positions of the horizontal layers and the y of every M2 rail."""
    tracks = collections.defaultdict(list)
    rails = set()
    micron = 1000
    track_line = re.compile(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)")
    rail_line = re.compile(r"M2 18 \+ SHAPE FOLLOWPIN \( -?\d+ (-?\d+) \)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                micron = int(line.split()[3])
            match = track_line.match(line)
            if match:
                start, count, step, layer = int(match[1]), int(match[2]), int(match[3]), match[4]
                tracks[layer].extend(start + step * i for i in range(count))
            match = rail_line.search(line)
            if match:
                rails.add(int(match[1]))
    return micron, tracks, sorted(rails)


def read_guides(path):
    """Guide boxes of every net as (layer, x0, y0, x1, y1)."""
    guides = {}
    with open(path) as text:
        lines = iter(text.read().split("\n"))
    for line in lines:
        net = line.strip()
        if not net:
            continue
        assert next(lines).strip() == "("
        boxes = []
        for row in lines:
            if row.strip() == ")":
                break
            x0, y0, x1, y1, layer = row.split()
            boxes.append((layer, int(x0), int(y0), int(x1), int(y1)))
        guides[net] = boxes
    return guides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    floorplan = read_floorplan(args.floorplan)
    micron, tracks, rails = read_def(args.def_file)
    guides = read_guides(args.guides)
    bottom = round(floorplan["spine_bottom"] * micron)
    top = round(floorplan["spine_top"] * micron)
    width = round(floorplan["die_width"] * micron)

    # Tracks through the spine. Each rail takes the track nearest to it on every
    # layer, on M2 with its own wire and on M4 and M6 with the pads of its via stacks.
    spine_rails = [rail for rail in rails if bottom <= rail <= top]
    capacity = {}
    for layer in HORIZONTAL:
        inside = [track for track in tracks[layer] if bottom < track < top]
        taken = {min(inside, key=lambda track: abs(track - rail)) for rail in spine_rails}
        capacity[layer] = (len(inside), len(inside) - len(taken))

    # Nets that cross each gcell column of the spine, by layer
    step = min(x1 - x0 for boxes in guides.values() for _, x0, _, x1, _ in boxes)
    columns = width // step + 1
    crossings = {layer: [0] * columns for layer in HORIZONTAL}
    for boxes in guides.values():
        spans = collections.defaultdict(set)
        for layer, x0, y0, x1, y1 in boxes:
            if layer in crossings and y1 > bottom and y0 < top:
                spans[layer].update(range(x0 // step, (x1 - 1) // step + 1))
        for layer, cells in spans.items():
            for cell in cells:
                crossings[layer][cell] += 1

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    along = range(round(EDGE_UM * micron / step), columns)
    rows = []
    for layer in HORIZONTAL:
        tracks_all, tracks_clear = capacity[layer]
        peak = max(along, key=lambda cell: crossings[layer][cell])
        rows.append({
            "layer": layer,
            "spine_tracks": tracks_all,
            "clear_tracks": tracks_clear,
            "peak_wires": crossings[layer][peak],
            "peak_x_um": f"{(peak + 0.5) * step / micron:.1f}",
            "peak_use_pct": f"{100 * crossings[layer][peak] / tracks_clear:.1f}",
        })
    total = [sum(crossings[layer][cell] for layer in HORIZONTAL) for cell in range(columns)]
    peak = max(along, key=lambda cell: total[cell])
    clear = sum(capacity[layer][1] for layer in HORIZONTAL)
    rows.append({
        "layer": "all",
        "spine_tracks": sum(capacity[layer][0] for layer in HORIZONTAL),
        "clear_tracks": clear,
        "peak_wires": total[peak],
        "peak_x_um": f"{(peak + 0.5) * step / micron:.1f}",
        "peak_use_pct": f"{100 * total[peak] / clear:.1f}",
    })
    with open(out / "spine_crossings.tsv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    with open(out / "spine_profile.tsv", "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t")
        writer.writerow(["x_um"] + list(HORIZONTAL))
        for cell in range(columns):
            writer.writerow([f"{(cell + 0.5) * step / micron:.2f}"] + [crossings[layer][cell] for layer in HORIZONTAL])

    # Profile along the spine: one pixel column a gcell, wires stacked by layer,
    # with a white line at the clear tracks of all three layers
    height = 300
    colours = {"M2": (80, 160, 240), "M4": (240, 170, 40), "M6": (200, 60, 160)}
    scale = height / max(clear, max(total)) * 0.9
    pixels = [[(25, 25, 25)] * columns for _ in range(height)]
    for cell in range(columns):
        level = 0
        for layer in HORIZONTAL:
            for _ in range(round(crossings[layer][cell] * scale)):
                if level < height:
                    pixels[height - 1 - level][cell] = colours[layer]
                level += 1
        pixels[height - 1 - min(height - 1, round(clear * scale))][cell] = (255, 255, 255)
    write_png(out / "spine_profile.png", pixels, columns, height)

    for row in rows:
        print(
            f"{row['layer']}: {row['peak_wires']} wires at x = {row['peak_x_um']} um on "
            f"{row['clear_tracks']} clear of {row['spine_tracks']} tracks ({row['peak_use_pct']} %)"
        )


if __name__ == "__main__":
    main()
