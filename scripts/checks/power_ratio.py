#!/usr/bin/env python3
"""Idle-to-full ratio of standard-cell power over both levels."""

import argparse
import csv
import sys
from pathlib import Path


def read_power(path):
    with open(path) as table:
        return {row["run"]: row for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phy", required=True, help="power of each partition placement by run")
    parser.add_argument("--top", required=True, help="power of the top's own cells by run")
    parser.add_argument("--placements", type=int, default=8)
    parser.add_argument("--srams", type=int, default=32)
    parser.add_argument("--sram-mw", type=float, default=2.0)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    phy = read_power(args.phy)
    top = read_power(args.top)
    totals = {}
    rows = []
    for run in ("workload", "idle"):
        placements = [phy.get(f"{run}_u_phy{index}") for index in range(args.placements)]
        if None in placements or run not in top:
            print(f"FAIL power_{run} the power of some placement or of the top is missing")
            continue
        phy_mw = sum(float(row["std_mw"]) for row in placements)
        top_mw = float(top[run]["std_mw"])
        totals[run] = phy_mw + top_mw
        rows.append((run, phy_mw, top_mw, totals[run]))
        label = "full" if run == "workload" else "idle"
        print(f"FIGURE power_{label}_std_mw {totals[run]:.2f}")
        print(f"FIGURE power_{label}_phy_std_mw {phy_mw:.2f}")
        print(f"FIGURE power_{label}_top_std_mw {top_mw:.2f}")
        parasitics = {row["parasitics"] for row in placements} | {top[run]["parasitics"]}
        print(f"PASS power_{run} {totals[run]:.2f} mW of standard cells, parasitics {' and '.join(sorted(parasitics))}")

    # The SRAM model is abstract, so its share is the specified estimate and stays out of the ratio.
    if "workload" in totals:
        sram_mw = args.srams * args.sram_mw
        print(f"FIGURE power_full_sram_estimate_mw {sram_mw:.1f}")
        print(f"FIGURE power_full_with_sram_estimate_mw {totals['workload'] + sram_mw:.2f}")

    with open(args.report, "w") as report:
        report.write("run\tphy_std_mw\ttop_std_mw\tstd_mw\n")
        for run, phy_mw, top_mw, total in rows:
            report.write(f"{run}\t{phy_mw:.3f}\t{top_mw:.3f}\t{total:.3f}\n")
        if len(totals) == 2 and totals["workload"] > 0:
            ratio = 100.0 * totals["idle"] / totals["workload"]
            report.write(f"ratio_pct\t\t\t{ratio:.2f}\n")
            report.write(f"sram_estimate_mw\t\t\t{args.srams * args.sram_mw:.1f}\n")
            print(f"FIGURE power_idle_ratio_pct {ratio:.2f}")
            verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
            print(f"{verdict} power_ratio idle is {ratio:.2f}% of full load in standard cells, limit {args.limit_pct}%")
        else:
            print("FAIL power_runs the ratio needs both runs")
    print("END power_ratio")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power_ratio {error}")
        print("END power_ratio")
        sys.exit(1)
