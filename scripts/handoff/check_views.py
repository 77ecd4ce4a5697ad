#!/usr/bin/env python3
"""fxs_top's abstract against the pins and bumps of the routed database and its Liberty views."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from boundary import ports as liberty_ports  # noqa: E402

SUPPLIES = ("VDD", "VSS")


def read_lef(path):
    size, pins = None, {}
    pin = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": set()}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].add((layer, *(round(float(value), 3) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
    return size, pins


def read_pins(path):
    die, pins = None, {}
    lines = Path(path).read_text().splitlines()
    for line in lines:
        match = re.match(r"#\s*die\s+([\d.]+)\s+([\d.]+)", line)
        if match:
            die = (float(match.group(1)), float(match.group(2)))
    for row in csv.DictReader(line for line in lines if not line.startswith("#")):
        entry = pins.setdefault(row["pin"], {"direction": row["direction"].lower(), "shapes": set()})
        entry["shapes"].add((row["layer"], *(round(float(row[key]), 3) for key in ("x0", "y0", "x1", "y1"))))
    return die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--pins", required=True, help="pins of the routed database")
    parser.add_argument("--bumps", required=True, help="bump map of the hand-off")
    args = parser.parse_args()

    size, lef = read_lef(args.lef)
    die, database = read_pins(args.pins)
    signals = {name: pin for name, pin in lef.items() if name not in SUPPLIES}

    # Outline
    if size is None or die is None:
        print("FAIL lef_outline the abstract or the pin table gives no outline")
    elif max(abs(a - b) for a, b in zip(size, die)) > 0.0005:
        print(f"FAIL lef_outline {size[0]} x {size[1]} um against the die's {die[0]} x {die[1]} um")
    else:
        print(f"PASS lef_outline {size[0]} x {size[1]} um")

    # Signal pins, shape by shape
    faults = []
    for name in sorted(set(signals) | set(database)):
        if name not in database:
            faults.append(f"{name} is not a pin of the layout")
        elif name not in signals:
            faults.append(f"{name} is missing from the abstract")
        elif signals[name]["direction"] != database[name]["direction"]:
            faults.append(f"{name} is {signals[name]['direction']}, in the layout {database[name]['direction']}")
        elif signals[name]["shapes"] != database[name]["shapes"]:
            layout = sorted(database[name]["shapes"])[0]
            abstract = sorted(signals[name]["shapes"])[0] if signals[name]["shapes"] else "no shape"
            faults.append(f"{name} lies at {abstract}, in the layout at {layout}")
    if faults:
        print(f"FAIL lef_pins {len(faults)} of {len(database)} pins differ: {'; '.join(faults[:3])}")
    else:
        print(f"PASS lef_pins {len(database)} pins on the layers and at the places of the layout")

    # Supply: each bump's net has pin shapes under its pad
    with open(args.bumps) as table:
        bumps = list(csv.DictReader(line for line in table if not line.startswith("#")))
    unfed = []
    for bump in bumps:
        x, y, half = float(bump["x_um"]), float(bump["y_um"]), float(bump["pad_um"]) / 2
        shapes = lef.get(bump["net"], {"shapes": set()})["shapes"]
        if not any(layer == "M9" and x0 < x + half and x1 > x - half and y0 < y + half and y1 > y - half
                   for layer, x0, y0, x1, y1 in shapes):
            unfed.append(bump["bump"])
    if not bumps:
        print("FAIL lef_supply the bump map is empty")
    elif unfed:
        print(f"FAIL lef_supply {len(unfed)} bumps have no M9 pin of their net under the pad: {' '.join(unfed[:5])}")
    else:
        print(f"PASS lef_supply every one of {len(bumps)} bumps has M9 pin shapes of its net under the pad")

    # Liberty pins against the abstract
    for lib in args.libs:
        expected = {}
        try:
            found = liberty_ports(Path(lib).read_text(), "fxs_top")
        except (OSError, SystemExit) as error:
            print(f"FAIL liberty_pins {lib} can't be read: {error}")
            continue
        for name, direction, bits in found:
            if bits:
                step = 1 if bits[1] >= bits[0] else -1
                for index in range(bits[0], bits[1] + step, step):
                    expected[f"{name}[{index}]"] = direction
            else:
                expected[name] = direction
        differing = sorted(name for name in set(expected) | set(signals)
                           if expected.get(name) != (signals[name]["direction"] if name in signals else None))
        if differing:
            print(f"FAIL liberty_pins {Path(lib).name} and the abstract differ on {len(differing)} pins: "
                  f"{' '.join(differing[:5])}")
        else:
            print(f"PASS liberty_pins {Path(lib).name} has the abstract's {len(expected)} signal pins")
    print("END views")


if __name__ == "__main__":
    main()
