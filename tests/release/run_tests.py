#!/usr/bin/env python3
"""Release record on small planted release folders: one that passes and the ways it must fail."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases"
RECORD = ROOT / "scripts" / "release_record.py"

CHECKS_PASS = {
    "ram_drivers.out": "ram drivers: 12 RAM cells (0 allowed, 0 failing)\nexit 0\n",
    "grade8_crossings.out": "crossing delays: pass, 0 over their bound, 0 groups not measured\nexit 0\n",
}
PNR_PASS = ("check_globals: pass, 15 clocks on globals\ncheck_placement: PASS: 85 ports on their planned balls\n"
            "pnr: done\n")

# name, log of each seed 1 to 4, changed check files, text the record must print
CASES_RUN = [
    ("every seed met", ["met", "met", "met", "met"], {}, "release grade 8: pass"),
    ("committed seed misses bf_clk", ["missed", "met", "met", "met"], {},
     "committed seed 1: clock bf_clk missed, 116.00 MHz against 120.00"),
    ("committed seed lists hold violations", ["hold", "met", "met", "met"], {},
     "committed seed 1: 45 hold violations listed"),
    ("no other seed met", ["met", "missed", "missed", "hold"], {}, "none of the other seeds (2 3 4) met every clock"),
    ("crossing delay over its bound", ["met", "met", "met", "met"],
     {"grade8_crossings.out": "crossing delays: FAIL, 1 over their bound, 0 groups not measured\nexit 1\n"},
     "Routed crossing delays (crossing_delays.py): crossing delays: FAIL"),
    ("RAM driver check did not run", ["met", "met", "met", "met"], {"ram_drivers.out": None},
     "RAM write drivers (check_ram_drivers.py): no result line"),
]


def build(folder, logs, changes):
    folder.mkdir(parents=True)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
    (folder / "commit.txt").write_text(commit.stdout)
    for seed, kind in enumerate(logs, 1):
        run = folder / f"grade8_seed{seed}"
        run.mkdir()
        shutil.copy(CASES / f"release_{kind}.log", run / "nextpnr.log")
        met = kind == "met"
        (run / "status.txt").write_text(f"{0 if met else 1} 100\n")

        # A run that stops in nextpnr writes no report, no checks and no bitstream
        if met:
            shutil.copy(CASES / "release_report.json", run / "report.json")
            (run / "pnr.out").write_text(PNR_PASS)
            (run / "node.bit").write_bytes(b"bitstream")
        else:
            (run / "pnr.out").write_text("")
    for name, text in {**CHECKS_PASS, **changes}.items():
        if text is not None:
            (folder / name).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path)
    args = parser.parse_args()
    base = args.build or ROOT / "build" / "release_record"

    failed = 0
    for index, (name, logs, changes, expect) in enumerate(CASES_RUN):
        folder = base / f"case{index}"
        shutil.rmtree(folder, ignore_errors=True)
        build(folder, logs, changes)
        result = subprocess.run([sys.executable, str(RECORD), "--release", str(folder),
                                 "--netlist", str(CASES / "release_report.json"), "--grade", "8", "--committed", "1",
                                 "--seeds", "1", "2", "3", "4", "--allow-dirty", "--output", str(folder / "record.md")],
                                capture_output=True, text=True, timeout=120)
        want_pass = expect.endswith(": pass")
        good = (result.returncode == 0) == want_pass and expect in result.stdout and (folder / "record.md").is_file()
        failed += not good
        print(f"{name:40s} {'pass' if good else 'FAIL'}  exit {result.returncode}")
        if not good:
            print(result.stdout[-3000:] + result.stderr[-3000:])
    print(f"{len(CASES_RUN) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
