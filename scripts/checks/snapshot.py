#!/usr/bin/env python3
"""Copies of a check's inputs, so that all its steps read the same files while the flow runs."""

import argparse
import shutil
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("inputs", nargs="+", metavar="NAME=PATH")
    args = parser.parse_args()

    args.dir.mkdir(parents=True, exist_ok=True)
    for entry in args.inputs:
        name, _, source = entry.partition("=")
        path = Path(source)
        if not source or not path.is_file():
            print(f"NOTE {name}: {source or 'not given'} does not exist, so the steps that need it fail")
            continue
        shutil.copyfile(path, args.dir / name)
        written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(path.stat().st_mtime))
        print(f"NOTE {name}: {source}, written {written} UTC")
    print("END inputs")


if __name__ == "__main__":
    main()
