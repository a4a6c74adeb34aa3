#!/usr/bin/env python3
"""Tabulate a whole-node place-and-route run of several seeds.

For each seed it reads the nextpnr report (fmax per clock, utilisation) and
log (routing finished, hold listing, run time). It fails when a seed has no
report, when its log shows that routing did not finish or that the timing
analysis did not run, or when one of the node's clocks is not reported.

Hold: nextpnr lists hold (min-delay) violations after routing only when it
finds some, as "N Hold/min time violations" (tests/hold shows that it does
on a planted clock skew). The table therefore says "none listed" where the
log has no such line; it does not claim a hold slack.
"""

import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "DCCA", "EHXPLLL",
             "CLKDIVF", "ECLKSYNCB"]

# Every clock on a primary line. eth_txc_clk drives only the TXC output
# registers, so it has no register-to-register path of its own.
CLOCKS = ["bf_clk", "link_clk", "link_io_clk", "bus_clk", "eth_tx_clk", "eth_rx_clk[0]", "eth_rx_clk[1]",
          "eth_rx_clk[2]", "dig_sclk[0]", "dig_sclk[1]", "osc_clk", "ref_clk_fabric"]
NO_PATH_CLOCKS = ["eth_txc_clk"]


FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                       r"\((PASS|FAIL) at ([\d.]+) MHz\)", re.M)


def clock_name(net):
    return re.sub(r"^\$glbnet\$", "", net)


def hold_listed(log):
    return re.findall(r"(\d+) Hold/min time violations", log)


def routed_fmax(log):
    """Clock figures of the analysis after routing, from the log, or None when routing did not finish.

    A release run stops without a report when a clock misses, so its figures
    come from the log, where nextpnr prints each one with its own verdict.
    """
    if "Routing complete." not in log:
        return None
    figures = {}
    for level, net, achieved, verdict, target in FMAX_LINE.findall(log.split("Routing complete.")[-1]):
        figures[clock_name(net)] = {"achieved": float(achieved), "constraint": float(target),
                                    "met": verdict == "PASS", "level": level}
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path)
    parser.add_argument("--speed", default="8")
    parser.add_argument("--seeds", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    runs = {}
    for seed in args.seeds:
        run = args.build / f"grade{args.speed}_seed{seed}"
        report_path, log_path = run / "report.json", run / "nextpnr.log"
        if not report_path.is_file() or not log_path.is_file():
            failures.append(f"seed {seed}: no report or log")
            continue
        report = json.loads(report_path.read_text())
        log = log_path.read_text(errors="replace")
        if not report.get("fmax") or not report.get("utilization"):
            failures.append(f"seed {seed}: report has no fmax or utilization section")
            continue
        if "Routing complete." not in log:
            failures.append(f"seed {seed}: routing did not finish")
            continue
        if "Max frequency for clock" not in log.split("Routing complete.")[-1]:
            failures.append(f"seed {seed}: no timing analysis after routing")
            continue
        hold = hold_listed(log)
        no_path = set(re.findall(r"Clock '\$?(?:glbnet\$)?([^']+)' has no interior paths", log))
        seconds_path = run / "seconds.txt"
        seconds = seconds_path.read_text().strip() if seconds_path.is_file() else "not recorded"
        fmax = {clock_name(net): value for net, value in report["fmax"].items()}
        for clock in CLOCKS:
            if clock not in fmax:
                failures.append(f"seed {seed}: clock {clock} not reported")
        for clock in NO_PATH_CLOCKS:
            if clock not in no_path and clock not in fmax:
                failures.append(f"seed {seed}: clock {clock} neither reported nor listed without paths")
        runs[seed] = (report, fmax, hold, seconds)

    print(f"Grade {args.speed}, seeds {' '.join(runs)}")
    print()
    print("| Clock | Target MHz | " + " | ".join(f"Seed {seed}" for seed in runs) + " |")
    print("|---|---|" + "---|" * len(runs))
    met_all = {seed: True for seed in runs}
    for clock in CLOCKS:
        target = None
        cells = []
        for seed, (_, fmax, _, _) in runs.items():
            entry = fmax.get(clock)
            if entry is None:
                cells.append("not reported")
                met_all[seed] = False
                continue
            target = entry["constraint"]
            met = entry["achieved"] >= entry["constraint"]
            met_all[seed] &= met
            cells.append(f"{entry['achieved']:.1f}" + ("" if met else " (miss)"))
        target_text = f"{target:.1f}" if target is not None else "?"
        print(f"| `{clock}` | {target_text} | " + " | ".join(cells) + " |")
    for clock in NO_PATH_CLOCKS:
        print(f"| `{clock}` | | " + " | ".join("no register paths" for _ in runs) + " |")
    print()
    print("| Seed | All clocks met | Hold violations listed | Run time s |")
    print("|---|---|---|---|")
    for seed, (_, _, hold, seconds) in runs.items():
        hold_text = hold[-1] if hold else "none listed"
        print(f"| {seed} | {'yes' if met_all[seed] else 'no'} | {hold_text} | {seconds} |")
    print()

    if runs:
        report = next(iter(runs.values()))[0]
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
    return 1 if failures or not runs else 0


if __name__ == "__main__":
    sys.exit(main())
