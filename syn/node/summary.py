#!/usr/bin/env python3
"""Tabulate fmax per clock and utilization from nextpnr reports of several seeds."""

import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB"]


def clock_name(net):
    return re.sub(r"^\$glbnet\$", "", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path)
    parser.add_argument("--speed", default="8")
    parser.add_argument("--seeds", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    reports = {}
    for seed in args.seeds:
        run = args.build / f"grade{args.speed}_seed{seed}"
        path = run / "report.json"
        if not path.is_file():
            failures.append(f"seed {seed}: no report")
            continue
        report = json.loads(path.read_text())
        if not report.get("fmax") or not report.get("utilization"):
            failures.append(f"seed {seed}: report has no fmax or utilization section")
            continue
        seconds = (run / "seconds.txt").read_text().strip() if (run / "seconds.txt").is_file() else "?"
        reports[seed] = (report, seconds)

    clocks = sorted({clock_name(net) for report, _ in reports.values() for net in report["fmax"]})
    print(f"Grade {args.speed}, seeds {' '.join(reports)}")
    print()
    print("| Clock | Target MHz | " + " | ".join(f"Seed {seed}" for seed in reports) + " |")
    print("|---|---|" + "---|" * len(reports))
    met_all = {seed: True for seed in reports}
    for clock in clocks:
        target = None
        cells = []
        for seed, (report, _) in reports.items():
            entry = {clock_name(net): value for net, value in report["fmax"].items()}.get(clock)
            if entry is None:
                cells.append("not reported")
                met_all[seed] = False
                continue
            target = entry["constraint"]
            met = entry["achieved"] >= entry["constraint"]
            met_all[seed] &= met
            cells.append(f"{entry['achieved']:.1f}" + ("" if met else " (miss)"))
        print(f"| `{clock}` | {target:.1f} | " + " | ".join(cells) + " |")
    print()
    print("| Seed | All clocks met | Route time s |")
    print("|---|---|---|")
    for seed, (_, seconds) in reports.items():
        print(f"| {seed} | {'yes' if met_all[seed] else 'no'} | {seconds} |")
    print()

    if reports:
        report = next(iter(reports.values()))[0]
        print("| Resource | Used | Available |")
        print("|---|---|---|")
        for name in RESOURCES:
            entry = report["utilization"].get(name)
            if entry is None:
                failures.append(f"utilization has no {name}")
                continue
            print(f"| {name} | {entry['used']} | {entry['available']} |")

    for failure in failures:
        print(f"summary: FAIL: {failure}")
    return 1 if failures or not reports else 0


if __name__ == "__main__":
    sys.exit(main())
