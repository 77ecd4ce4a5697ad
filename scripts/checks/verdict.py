#!/usr/bin/env python3
"""Verdict of one check target from the logs of its steps."""

import argparse
import json
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(PASS|FAIL|FIGURE|NOTE|END|EXIT)\b\s*(.*)$")


# A step's log holds lines 'PASS item text', 'FAIL item text', 'FIGURE name value' and 'NOTE
# text', and ends with 'END step'; a simulation's log has 'EXIT status' after that. A log that is
# missing, unfinished or ended by a non-zero status is a failure, never a pass.
def read_log(path):
    results, figures = [], []
    if not path.is_file():
        return [("FAIL", f"{path.stem}: no log, the step did not run")], figures
    ended = False
    status = None
    for line in path.read_text(errors="replace").splitlines():
        match = LINE.match(line.strip())
        if not match:
            continue
        kind, rest = match.groups()
        if kind == "FIGURE":
            figures.append(rest)
        elif kind == "NOTE":
            results.append(("NOTE", f"{path.stem}: {rest}"))
        elif kind == "END":
            ended = True
        elif kind == "EXIT":
            status = rest.strip()
        else:
            results.append((kind, f"{path.stem}: {rest}"))
    if not ended:
        results.append(("FAIL", f"{path.stem}: the step ended before its last line (crash, time-out or error)"))
    if status not in (None, "0"):
        results.append(("FAIL", f"{path.stem}: the tool exited with status {status}"))
    return results, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--report", help="copy of the verdict")
    parser.add_argument("--case", action="append", type=Path, dest="cases",
                        help="a failing case, whose 'expect' items must fail")
    parser.add_argument("logs", nargs="+", type=Path)
    args = parser.parse_args()
    expected = None
    if args.cases:
        expected = [item for case in args.cases for item in json.loads(case.read_text()).get("expect", [])]

    results, figures = [], []
    for log in args.logs:
        found, shown = read_log(log)
        results += found
        figures += [figure for figure in shown if figure not in figures]

    lines = [f"FIGURE {figure}" for figure in figures]
    lines += [f"{kind} {text}" for kind, text in results]
    passed = sum(kind == "PASS" for kind, _ in results)
    failed = sum(kind == "FAIL" for kind, _ in results)

    if expected is None:
        ok = failed == 0 and passed > 0
    else:
        failing = [text for kind, text in results if kind == "FAIL"]
        missing = [item for item in expected
                   if not any(re.search(rf":\s{re.escape(item)}\s", text + " ") for text in failing)]
        ok = bool(failing) and not missing
        if ok:
            lines.append(f"{args.check}: the failing case fails as it must, on {', '.join(expected) or 'some item'}")
        elif not failing:
            lines.append(f"{args.check}: the failing case passed, so the check does not see its fault")
        else:
            lines.append(f"{args.check}: the failing case fails, but not on {', '.join(missing)}")
    lines.append(f"{passed} passed, {failed} failed")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
