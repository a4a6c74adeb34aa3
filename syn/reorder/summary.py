#!/usr/bin/env python3
"""Print LUTs, FFs, EBRs and fmax of nextpnr reports; fail on a missing report or clock."""

import json
import sys

EXPECTED = {"reorder": ("link_clk", "bf_clk"), "scatter": ("link_clk", "bus_clk")}

failed = False
for path in sys.argv[1:]:
    unit = "reorder" if "reorder_report" in path else "scatter"
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"{unit}: no report ({error})")
        failed = True
        continue
    used = report["utilization"]
    luts = used["TRELLIS_COMB"]["used"]
    flops = used["TRELLIS_FF"]["used"]
    ebrs = used["DP16KD"]["used"]
    print(f"{unit}: TRELLIS_COMB {luts}, TRELLIS_FF {flops}, DP16KD {ebrs}")
    fmax = report.get("fmax", {})
    for clock in EXPECTED[unit]:
        if clock not in fmax:
            print(f"{unit}: no fmax for {clock}")
            failed = True
            continue
        achieved = fmax[clock]["achieved"]
        constraint = fmax[clock]["constraint"]
        verdict = "met" if achieved >= constraint else "MISSED"
        print(f"{unit}: {clock} {achieved:.1f} MHz against {constraint:.1f} MHz, {verdict}")
        failed |= achieved < constraint
sys.exit(1 if failed else 0)
