#!/usr/bin/env python3
"""Abstract of the planned fxs_phy, for the top's floorplan until the partition's own LEF exists."""

import argparse
import pathlib
import re

# Planned outline, from the floorplan estimate
PLANNED_WIDTH = 110.592
PLANNED_HEIGHT = 95.04

# M5 carries the edge pins and M6 the supply straps
M5_PITCH = 0.048
M5_OFFSET = 0.012
M5_WIDTH = 0.024
PIN_DEPTH = 0.288
PIN_SPACING_TRACKS = 4
STRAP_WIDTH = 0.288
STRAP_PITCH = 4.32
EDGE_KEEPOUT = 0.5

PCS_PREFIX = "pcs_"


def read_port_tables(text, first_heading, last_heading):
    """Rows of the reStructuredText port tables between two section headings."""
    lines = text.splitlines()
    start = lines.index(first_heading)
    stop = lines.index(last_heading, start + 1)
    row = re.compile(r"^``(\w+)``\s+(in|out)\s+(\d+)\s")
    ports = []
    for line in lines[start:stop]:
        match = row.match(line)
        if match:
            ports.append((match.group(1), match.group(2), int(match.group(3))))
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def edge_positions(count, width):
    """M5 track centres for count pins, spread evenly around the middle of the edge."""
    tracks = int((width - M5_OFFSET) / M5_PITCH)
    span = (count - 1) * PIN_SPACING_TRACKS
    first = (tracks - span) // 2
    return [round(M5_OFFSET + (first + i * PIN_SPACING_TRACKS) * M5_PITCH, 3) for i in range(count)]


def strap_centres(height):
    """VDD on the centre line and every pitch from it, VSS halfway between, so each net is symmetric."""
    centre = height / 2
    reach = centre - EDGE_KEEPOUT - STRAP_WIDTH / 2
    straps = {"VDD": [], "VSS": []}
    for net, phase in (("VDD", 0.0), ("VSS", 0.5)):
        step = phase
        while step * STRAP_PITCH <= reach:
            offsets = {step * STRAP_PITCH, -step * STRAP_PITCH}
            for offset in sorted(offsets):
                straps[net].append(round(centre + offset, 4))
            step += 1
        straps[net].sort()
    return straps


def pin_lef(name, direction, x, y0, y1):
    use = "CLOCK" if name == "clk" else "SIGNAL"
    lef_direction = "INPUT" if direction == "in" else "OUTPUT"
    return (
        f"  PIN {name}\n"
        f"    DIRECTION {lef_direction} ;\n"
        f"    USE {use} ;\n"
        f"    PORT\n"
        f"      LAYER M5 ;\n"
        f"        RECT {x - M5_WIDTH / 2:.4f} {y0:.4f} {x + M5_WIDTH / 2:.4f} {y1:.4f} ;\n"
        f"    END\n"
        f"  END {name}\n"
    )


def write_lef(path, partition_ports, width, height):
    south = [(n, d) for n, d in bits(partition_ports) if not n.startswith(PCS_PREFIX)]
    north = [(n, d) for n, d in bits(partition_ports) if n.startswith(PCS_PREFIX)]
    text = [
        "VERSION 5.8 ;\n",
        'BUSBITCHARS "[]" ;\n',
        'DIVIDERCHAR "/" ;\n\n',
        "MACRO fxs_phy\n",
        "  CLASS BLOCK ;\n",
        "  ORIGIN 0 0 ;\n",
        "  FOREIGN fxs_phy 0 0 ;\n",
        f"  SIZE {width} BY {height} ;\n",
        "  SYMMETRY X Y ;\n",
    ]
    for (name, direction), x in zip(south, edge_positions(len(south), width)):
        text.append(pin_lef(name, direction, x, 0.0, PIN_DEPTH))
    for (name, direction), x in zip(north, edge_positions(len(north), width)):
        text.append(pin_lef(name, direction, x, height - PIN_DEPTH, height))
    for net, centres in strap_centres(height).items():
        use = "POWER" if net == "VDD" else "GROUND"
        text.append(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M6 ;\n")
        for y in centres:
            text.append(
                f"        RECT 0 {y - STRAP_WIDTH / 2:.4f} {width:.4f} {y + STRAP_WIDTH / 2:.4f} ;\n"
            )
        text.append(f"    END\n  END {net}\n")
    text.append("  OBS\n")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        text.append(f"    LAYER {layer} ;\n      RECT 0 0 {width} {height} ;\n")
    text.append("  END\nEND fxs_phy\n\nEND LIBRARY\n")
    path.write_text("".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--width", type=float, default=PLANNED_WIDTH)
    parser.add_argument("--height", type=float, default=PLANNED_HEIGHT)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.interface).read_text()
    partition_ports = read_port_tables(text, "Partition ports", "MAC lane protocol")
    lef = pathlib.Path(args.lef)
    lef.parent.mkdir(parents=True, exist_ok=True)
    write_lef(lef, partition_ports, args.width, args.height)


if __name__ == "__main__":
    main()
