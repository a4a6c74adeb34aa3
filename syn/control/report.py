#!/usr/bin/env python3
"""Check a nextpnr report of the control unit against its clock targets and budget."""

import json
import re
import sys

TARGETS = {
    "bus_clk": 67.0,
    "link_clk": 100.0,
    "bf_clk": 160.0,
    "link_io_clk": 200.0,
    "eth_tx_clk": 167.0,
    "eth_rx_clk[0]": 167.0,
    "eth_rx_clk[1]": 167.0,
    "eth_rx_clk[2]": 167.0,
    "dig_clk[0]": 200.0,
    "dig_clk[1]": 200.0,
    "ref_clk": 13.3,
    "osc_clk": 3.2,
}
LUT_BUDGET = 3600
EBR_BUDGET = 4


def main():
    report = json.load(open(sys.argv[1]))
    problems = []

    utilization = report.get("utilization")
    fmax = report.get("fmax")
    if not utilization or not fmax:
        print("report.py: report has no utilization or fmax section")
        return 2

    def used(kind):
        if kind not in utilization:
            problems.append(f"no {kind} line in the utilization")
            return 0
        return utilization[kind]["used"]

    luts = used("TRELLIS_COMB")
    flops = used("TRELLIS_FF")
    ebrs = used("DP16KD")
    print(f"{'resource':14s} {'used':>8s} {'budget':>8s}")
    print(f"{'LUTs':14s} {luts:8d} {LUT_BUDGET:8d}")
    print(f"{'FFs':14s} {flops:8d} {'':>8s}")
    print(f"{'EBRs':14s} {ebrs:8d} {EBR_BUDGET:8d}")
    if luts > LUT_BUDGET:
        problems.append(f"{luts} LUTs over the budget of {LUT_BUDGET}")
    if ebrs > EBR_BUDGET:
        problems.append(f"{ebrs} EBRs over the budget of {EBR_BUDGET}")

    if len(sys.argv) > 2:
        stat = open(sys.argv[2]).read()
        cells = dict((name, int(count)) for count, name in
                     re.findall(r"^\s+(\d+)\s+(\w+)\s*$", stat, re.MULTILINE))
        print("synthesis: " + ", ".join(f"{cells.get(name, 0)} {name}"
                                        for name in ("LUT4", "CCU2C", "PFUMX", "L6MUX21",
                                                     "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4")))

    print(f"{'clock':14s} {'fmax MHz':>9s} {'target':>8s}")
    for clock, target in TARGETS.items():
        entry = fmax.get(clock)
        if entry is None:
            problems.append(f"no fmax for {clock}")
            continue
        achieved = entry["achieved"]
        print(f"{clock:14s} {achieved:9.1f} {target:8.1f}")
        if achieved < target:
            problems.append(f"{clock} at {achieved:.1f} MHz, target {target} MHz")
    for clock in fmax:
        if clock not in TARGETS:
            problems.append(f"unexpected clock {clock} in the report")

    for problem in problems:
        print("FAIL: " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
