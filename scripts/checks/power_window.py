#!/usr/bin/env python3
"""The measured window of a testbench run, from its log, for the activity of that window."""

import argparse
import re
import sys
from pathlib import Path


def figures(path):
    found = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
        if match:
            found[match.group(1)] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the run without activity")
    parser.add_argument("--run", required=True)
    parser.add_argument("--window", required=True, help="file for the window's start and end in ps")
    parser.add_argument("--check", help="log of the run with activity, which must show the same window")
    args = parser.parse_args()

    text = Path(args.log).read_text(errors="replace")
    found = figures(args.log)
    status = re.findall(r"^EXIT (\S+)", text, re.M)
    passed = (re.search(r"^BENCH PASS\s*$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
              and status in ([], ["0"]))
    if args.check is None:
        print(f"{'PASS' if passed else 'FAIL'} bench_{args.run} the testbench run {'passes' if passed else 'fails'} on the netlists")
        try:
            start = float(found["window_start_ns"])
            end = float(found["window_end_ns"])
        except (KeyError, ValueError):
            print(f"FAIL window_{args.run} the run printed no window_start_ns and window_end_ns")
            print("END window")
            return
        Path(args.window).write_text(f"{round(start * 1000)} {round(end * 1000)}\n")
        print(f"FIGURE {args.run}_window_ns {end - start:.1f}")
        print(f"PASS window_{args.run} activity from {start:.1f} ns to {end:.1f} ns")
    else:
        start, end = (int(value) for value in Path(args.window).read_text().split())
        again = figures(args.check)
        repeat = Path(args.check).read_text(errors="replace")
        same = (round(float(again.get("window_start_ns", "nan")) * 1000) == start and
                round(float(again.get("window_end_ns", "nan")) * 1000) == end)
        ended = re.search(r"^END activity window", repeat, re.M) and re.findall(r"^EXIT (\S+)", repeat, re.M) == ["0"]
        print(f"{'PASS' if same else 'FAIL'} window_repeat_{args.run} the run with activity "
              f"{'has' if same else 'does not have'} the same window")
        print(f"{'PASS' if ended else 'FAIL'} activity_end_{args.run} the run with activity "
              f"{'ends at the window' if ended else 'did not reach the end of the window'}")
    print("END window")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL window {error}")
        print("END window")
        sys.exit(1)
