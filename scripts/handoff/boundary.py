#!/usr/bin/env python3
"""Netlist of one block instance whose ports are the block's own, from its Liberty view."""

import argparse
import re
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
TYPE = re.compile(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')
BUS = re.compile(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)', re.M)
PIN = re.compile(r'^ {4}pin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', re.M)


def ports(text, cell):
    types = {}
    for name, body in TYPE.findall(text):
        fields = dict(re.findall(r"(\w+)\s*:\s*(\w+)", body))
        types[name] = (int(fields["bit_from"]), int(fields["bit_to"]))
    start = text.index(f'cell ("{cell}")') if f'cell ("{cell}")' in text else None
    if start is None:
        match = next((m for m in CELL.finditer(text) if m.group(1) == cell), None)
        if match is None:
            raise SystemExit(f"boundary: no cell {cell} in the Liberty file")
        start = match.start()
    body = text[start:]
    found = [(name, direction, None) for name, direction in PIN.findall(body)]
    found += [(name, direction, types[bus_type]) for name, bus_type, direction in BUS.findall(body)]
    if not found:
        raise SystemExit(f"boundary: cell {cell} has no pins")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", required=True, help="name of the module around the block")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    found = ports(Path(args.lib).read_text(), args.cell)
    lines = [f"module {args.top} ({', '.join(name for name, _, _ in found)});"]
    for name, direction, bits in found:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in found)
    lines += [f"  {args.cell} {args.instance} (\n    {connections}\n  );", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"boundary: {args.out}, {len(found)} ports of {args.cell}")


if __name__ == "__main__":
    main()
