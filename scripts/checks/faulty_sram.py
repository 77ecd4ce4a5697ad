#!/usr/bin/env python3
"""A copy of the SRAM's simulation model that reads one bit of one row inverted."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--row", type=int, default=37)
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.model).read_text()
    read = re.compile(r"(rdata_out\s*<=\s*)(memory\[raddr_in\])(\s*;)")
    if len(read.findall(text)) != 1:
        sys.exit(f"faulty_sram: the read of {args.model} is not the one line this script changes")
    flipped = f"(raddr_in == 7'd{args.row} ? 64'd1 << {args.bit} : 64'd0)"
    text = read.sub(lambda match: f"{match.group(1)}{match.group(2)} ^ {flipped}{match.group(3)}", text)
    Path(args.out).write_text(text)
    print(f"faulty_sram: {args.out} reads bit {args.bit} of row {args.row} inverted")


if __name__ == "__main__":
    main()
