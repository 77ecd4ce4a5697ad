#!/usr/bin/env python3
"""Copy of a flat gate netlist whose named output ports become inner wires."""

import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [n.strip() for n in header.group(1).split(",")]
    kept = [n for n in names if n not in args.ports]
    if len(kept) != len(names) - len(args.ports):
        raise SystemExit(f"drop_ports: not every one of {args.ports} is a port")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in args.ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
        if count != 1:
            raise SystemExit(f"drop_ports: {port} is not declared as one output")
    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
