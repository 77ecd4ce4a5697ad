#!/usr/bin/env python3
"""Prints a design's RTL files, from its design JSON or, while there is none, from the folders given."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design JSON with the keys files and top")
    parser.add_argument("--key", default="files", choices=["files", "top"])
    parser.add_argument("--fallback", nargs="*", default=[], help="folders to glob in this order")
    parser.add_argument("--fallback-top", default="")
    args = parser.parse_args()

    path = pathlib.Path(args.design)
    if path.exists():
        design = json.loads(path.read_text())
        value = design[args.key]
        print(" ".join(value) if isinstance(value, list) else value)
        return

    if args.key == "top":
        print(args.fallback_top)
        return

    # Packages first in each folder, then the modules by name
    files = []
    for folder in args.fallback:
        sources = sorted(pathlib.Path(folder).glob("*.sv"))
        files += [str(f) for f in sources if f.stem.endswith("_pkg")]
        files += [str(f) for f in sources if not f.stem.endswith("_pkg")]
    print(f"design_files: {path} is missing; taking {' '.join(args.fallback)}", file=sys.stderr)
    print(" ".join(files))


if __name__ == "__main__":
    main()
