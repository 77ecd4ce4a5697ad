#!/usr/bin/env python3
"""Boundary slacks of fxs_top's timing model against flat timing, port group by port group."""

import argparse
import csv
import math
import re
from pathlib import Path

GROUPS = ("mac_", "pcs_", "reg_", "scan_", "test_")
# Clock pins, and the asynchronous or static inputs that the constraints bound with
# set_max_delay -ignore_clock_latency: a model whose arcs hold the clock latency can't show
# such a bound, so their slacks are not compared.
LEFT_OUT = {"clk", "reg_clk", "rst_n", "reg_rst_n", "test_mbist"}
DELAY = re.compile(r"^set_(input|output)_delay\b.*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]")


def read_ports(path, credits=False):
    ports, references = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == (7 if credits else 5):
            ports[fields[1]] = (fields[2], number(fields[3]), number(fields[4])) + \
                (tuple(number(field) for field in fields[5:7]) if credits else ())
        elif fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
    if not ports:
        raise ValueError(f"{path} holds no port")
    return ports, references


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def port_clocks(sdc):
    clocks = {}
    for line in sdc.read_text().splitlines():
        match = DELAY.match(line)
        if match:
            clocks[match.group(3)] = match.group(2)
    return clocks


def group_of(port):
    if port in LEFT_OUT:
        return None
    return next((group for group in GROUPS if port.startswith(group)), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, type=Path)
    parser.add_argument("--flat", required=True, type=Path)
    parser.add_argument("--runs", nargs="+", required=True, help="MODE.CORNER")
    parser.add_argument("--clocks", required=True, type=Path)
    parser.add_argument("--sdc-dir", required=True, type=Path)
    parser.add_argument("--tolerance-ps", required=True, type=float)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    print(f"NOTE each group's worst slack in the model must lie within {args.tolerance_ps:g} ps of flat timing "
          "without its clock reconvergence credit, and every port timed flat must be timed in the model")
    references = {}
    with open(args.clocks) as table:
        for row in csv.DictReader(table):
            references[(row["clock"], row["corner"])] = (float(row["early_ps"]), float(row["late_ps"]))

    rows = []
    worst_gap = 0.0
    for run in args.runs:
        mode, corner = run.split(".")
        try:
            model, _ = read_ports(args.model / f"{run}.tsv")
            flat, flat_references = read_ports(args.flat / f"{run}.tsv", credits=True)
            clocks = port_clocks(args.sdc_dir / f"fxs_top_{mode}.sdc")
        except (OSError, ValueError) as error:
            print(f"FAIL {corner}.{mode} the run can't be compared: {error}")
            continue
        for clock, (pin, early, late) in flat_references.items():
            given = references.get((clock, corner))
            if given is None:
                print(f"FAIL {corner}.{mode}.reference the hand-off gives no reference for {clock}")
            elif max(abs(given[0] - early), abs(given[1] - late)) > args.tolerance_ps:
                print(f"NOTE {corner}.{mode}: {clock} reaches the flat reference {pin} at {early:.1f}:{late:.1f} ps, "
                      f"against {given[0]:.1f}:{given[1]:.1f} ps in the hand-off")

        sides = {}
        for port, (direction, flat_setup, flat_hold, credit_setup, credit_hold) in flat.items():
            group = group_of(port)
            if group is None or direction not in ("input", "output"):
                continue
            if port not in model:
                print(f"FAIL {corner}.{mode}.{group} {port} is missing from the model")
                continue
            _, model_setup, model_hold = model[port]
            clock = clocks.get(port)
            if clock is None or (clock, corner) not in references:
                print(f"FAIL {corner}.{mode}.{group} {port} has no budget clock with a reference")
                continue
            early, late = references[(clock, corner)]
            # The budgets count from the reference register's arrival: late for a launch,
            # early for a capture.
            if direction == "input":
                shift_setup, shift_hold = -late, early
                side = "inputs"
            else:
                shift_setup, shift_hold = early, -late
                side = "outputs"
            for check, flat_slack, model_slack, shift, credit in (
                    ("setup", flat_setup, model_setup, shift_setup, credit_setup),
                    ("hold", flat_hold, model_hold, shift_hold, credit_hold)):
                entry = sides.setdefault((group, side, check), {"flat": {}, "bare": {}, "model": {}})
                if flat_slack is not None:
                    if credit is None:
                        print(f"FAIL {corner}.{mode}.{group}.{side}.{check} {port} has a flat slack but no "
                              "clock reconvergence credit")
                        continue
                    entry["flat"][port] = flat_slack
                    entry["bare"][port] = flat_slack - abs(credit)
                if model_slack is not None:
                    entry["model"][port] = model_slack + shift

        for (group, side, check), entry in sorted(sides.items()):
            item = f"{corner}.{mode}.{group}.{side}.{check}"
            flat_ports, model_ports = set(entry["flat"]), set(entry["model"])
            if not flat_ports and not model_ports:
                continue
            if not flat_ports:
                print(f"NOTE {item}: only the model times {' '.join(sorted(model_ports)[:3])}, which flat "
                      "timing holds constant")
                continue
            missing = sorted(flat_ports - model_ports)
            if missing:
                print(f"FAIL {item} {len(missing)} of {len(flat_ports)} ports timed flat have no path in the model "
                      f"({' '.join(missing[:3])})")
                continue
            extra = sorted(model_ports - flat_ports)
            if extra:
                print(f"NOTE {item}: only the model times {' '.join(extra[:3])}, which flat timing holds constant")
            # Flat timing credits the clock path that the port's register shares with the reference
            # register (clock reconvergence pessimism removal). The model can't, since it holds
            # that path whole, so it is compared with flat timing without the credit.
            flat_port = min(entry["flat"], key=entry["flat"].get)
            bare_port = min(entry["bare"], key=entry["bare"].get)
            model_port = min(flat_ports, key=entry["model"].get)
            flat_worst, bare_worst = entry["flat"][flat_port], entry["bare"][bare_port]
            model_worst = entry["model"][model_port]
            gap = model_worst - bare_worst
            worst_gap = max(worst_gap, abs(gap))
            rows.append([corner, mode, group, side, check, len(flat_ports), f"{flat_worst:.1f}", flat_port,
                         f"{bare_worst:.1f}", bare_port, f"{model_worst:.1f}", model_port, f"{gap:.1f}"])
            verdict = "PASS" if abs(gap) <= args.tolerance_ps else "FAIL"
            print(f"{verdict} {item} flat {flat_worst:.1f} ps ({flat_port}), without the credit "
                  f"{bare_worst:.1f} ps ({bare_port}), model {model_worst:.1f} ps ({model_port}), "
                  f"{gap:+.1f} ps over {len(flat_ports)} ports")

    with open(args.report, "w", newline="") as report:
        writer = csv.writer(report, delimiter="\t")
        writer.writerow(["corner", "mode", "group", "side", "check", "ports", "flat_ps", "flat_port",
                         "flat_bare_ps", "flat_bare_port", "model_ps", "model_port", "gap_ps"])
        writer.writerows(rows)
    print(f"FIGURE handoff_worst_gap_ps {worst_gap:.1f}")
    print("END compare")


if __name__ == "__main__":
    main()
