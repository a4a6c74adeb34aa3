#!/usr/bin/python3
"""Checks an out-of-context run of the beamlet ports against targets and budgets."""

import json
import re
import sys

LUT_BUDGET = 9600
EBR_BUDGET = 12
CLOCKS = ["bf_clk", "eth_tx_clk", "eth_rx_clk[0]", "eth_rx_clk[1]", "eth_rx_clk[2]", "bus_clk"]


def synthesis_cells(path):
    cells = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21)\s*$", line)
        if match:
            cells[match.group(2)] = int(match.group(1))
    return cells


def main():
    if len(sys.argv) != 3:
        print("usage: check_report.py SYNTH_STAT PNR_REPORT_JSON")
        return 2
    problems = []
    cells = synthesis_cells(sys.argv[1])
    for name in ("LUT4", "TRELLIS_FF", "DP16KD"):
        if name not in cells:
            problems.append(f"synthesis statistics have no {name} line")
    report = json.load(open(sys.argv[2]))
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            problems.append(f"report has no {section} section")
    if problems:
        print("\n".join(problems))
        return 1

    print("| Clock | Target MHz | Achieved MHz |")
    print("|---|---|---|")
    for clock in CLOCKS:
        entry = report["fmax"].get(clock)
        if entry is None:
            problems.append(f"no fmax for {clock}")
            continue
        print(f"| {clock} | {entry['constraint']:.1f} | {entry['achieved']:.1f} |")
        if entry["achieved"] < entry["constraint"]:
            problems.append(f"{clock} misses its target")

    luts = cells["LUT4"]
    ebrs = report["utilization"]["DP16KD"]["used"]
    print()
    print("| Resource | Used | Budget |")
    print("|---|---|---|")
    print(f"| LUT4 (synthesis) | {luts} | {LUT_BUDGET} |")
    print(f"| TRELLIS_COMB (placed) | {report['utilization']['TRELLIS_COMB']['used']} | |")
    print(f"| TRELLIS_FF | {report['utilization']['TRELLIS_FF']['used']} | |")
    print(f"| DP16KD | {ebrs} | {EBR_BUDGET} |")
    if luts > LUT_BUDGET:
        problems.append("LUT budget exceeded")
    if ebrs > EBR_BUDGET:
        problems.append("EBR budget exceeded")

    # Every crossing holds its data for at least two destination cycles
    # before it is captured, so one destination period at the target bounds
    # the routed delay of a crossing path.
    print()
    print("| Crossing | Worst delay ns | Bound ns |")
    print("|---|---|---|")
    crossings = 0
    for path in report["critical_paths"]:
        source = path["from"].split()[-1]
        dest = path["to"].split()[-1]
        if source == dest:
            continue
        crossings += 1
        delay = sum(step["delay"] for step in path["path"])
        bound = 1000.0 / report["fmax"][dest]["constraint"]
        print(f"| {source} to {dest} | {delay:.2f} | {bound:.2f} |")
        if delay > bound:
            problems.append(f"crossing {source} to {dest} takes {delay:.2f} ns")
    if crossings == 0:
        problems.append("report lists no crossing paths")

    print()
    print("\n".join(problems) if problems else "all targets met")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
