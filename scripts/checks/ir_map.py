#!/usr/bin/env python3
"""Worst static drop of each rail, the instance where it is, and a map of the drop."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy

RAILS = ("VDD", "VSS")


def write_png(path, pixels):
    """Writes an RGB image, rows from the top."""
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        png.write(chunk(b"IEND", b""))


def colours(fraction):
    """Blue through green and yellow to red, for 0 to 1 of the limit; dark red above it."""
    stops = numpy.array([[40, 60, 200], [40, 200, 80], [240, 220, 40], [220, 30, 30]], float)
    scaled = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(scaled).astype(int).clip(0, len(stops) - 2)
    t = (scaled - low)[..., None]
    result = stops[low] * (1 - t) + stops[low + 1] * t
    result[fraction > 1.0] = [120, 0, 0]
    return result


def read_drops(path, rail, supply):
    with open(path) as table:
        rows = list(csv.DictReader(line for line in table if not line.startswith("#")))
    if not rows:
        raise ValueError(f"{path} holds no voltages")
    drops = []
    for row in rows:
        volts = float(row["Voltage"])
        drop = supply - volts if rail == "VDD" else volts
        drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    return drops


def draw(path, drops, limit_volts, size_um):
    """Worst drop in each cell of a grid of about 300 columns, blown up three times, with a scale
    from no drop to the limit along the bottom."""
    width_um, height_um = size_um
    step = max(width_um, height_um) / 300.0
    columns, rows = int(width_um / step) + 1, int(height_um / step) + 1
    worst = numpy.full((rows, columns), -1.0)
    for _, x, y, drop in drops:
        column = min(max(int(x / step), 0), columns - 1)
        row = rows - 1 - min(max(int(y / step), 0), rows - 1)
        worst[row, column] = max(worst[row, column], drop)
    pixels = colours(worst / limit_volts)
    pixels[worst < 0] = [70, 70, 70]
    scale = numpy.tile(colours(numpy.linspace(0.0, 1.0, columns)), (max(rows // 20, 4), 1, 1))
    gap = numpy.full((2, columns, 3), 255.0)
    pixels = numpy.concatenate([pixels, gap, scale])
    write_png(path, numpy.kron(pixels, numpy.ones((3, 3, 1))))


def die_size(def_path):
    for line in Path(def_path).read_text(errors="replace").splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [float(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise ValueError(f"no DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, type=Path, help="folder of VDD.csv and VSS.csv")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's share at this scale")
    args = parser.parse_args()

    size = die_size(args.def_path)
    limit_volts = args.limit_pct / 100.0 * args.supply
    with open(args.dir / "worst.tsv", "w") as table:
        table.write("level\trail\tscale\tworst_mv\tworst_pct\tlimit_pct\tinstance\tx_um\ty_um\tmap\n")
        for rail in RAILS:
            drops = read_drops(args.dir / f"{rail}.csv", rail, args.supply)
            name, x, y, drop = max(drops, key=lambda entry: entry[3])
            percent = 100.0 * drop / args.supply
            picture = args.dir / f"{rail}.png"
            draw(picture, drops, limit_volts, size)
            table.write(f"{args.level}\t{rail}\t{args.scale:.2f}\t{drop * 1e3:.2f}\t{percent:.3f}\t"
                        f"{args.limit_pct}\t{name}\t{x:.2f}\t{y:.2f}\t{picture}\n")
            print(f"FIGURE ir_{args.level}_{rail}_worst_mv {drop * 1e3:.2f}")
            print(f"FIGURE ir_{args.level}_{rail}_worst_pct {percent:.3f}")
            verdict = "PASS" if percent <= args.limit_pct else "FAIL"
            print(f"{verdict} ir_{args.level}_{rail} {percent:.3f}% at {args.scale:.2f} times the workload, "
                  f"limit {args.limit_pct}%, worst at {name} ({x:.1f}, {y:.1f} um)")
    print("END ir_map")


def combine(tables, limit_pct):
    """The drops of the levels add: the worst of each level on each rail, summed."""
    worst = {}
    for path in tables:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                worst.setdefault(row["rail"], []).append(float(row["worst_pct"]))
    for rail in RAILS:
        levels = worst.get(rail, [])
        if len(levels) != len(tables):
            print(f"FAIL ir_levels_{rail} a level's drop is missing")
            continue
        total = sum(levels)
        print(f"FIGURE ir_levels_{rail}_pct {total:.3f}")
        verdict = "PASS" if total <= limit_pct else "FAIL"
        print(f"{verdict} ir_levels_{rail} {total:.3f}% over both levels, limit {limit_pct}%")
    print("END ir_levels")


if __name__ == "__main__":
    try:
        if len(sys.argv) > 1 and sys.argv[1] == "--combine":
            combine(sys.argv[3:], float(sys.argv[2]))
        else:
            main()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL ir_map {error}")
        print("END ir_map")
        sys.exit(1)
