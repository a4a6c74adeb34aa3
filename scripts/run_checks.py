#!/usr/bin/env python3
"""Run the project's checks and print one result line each, then the totals."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# name, command, time limit in seconds, group
CHECKS = [
    ("lint", "make -s lint", 600, "ci"),
    ("reference-model", "make -s test-ref", 600, "ci"),
    ("primitive-models", "make -s -C tests/primitives -j3", 900, "ci"),
    ("io-clocking-pnr", "bash syn/io_test/run.sh", 900, "ci"),
    ("control-unit", "make -s -C tests/control test", 900, "ci"),
    ("control-planted-faults", "make -s -C tests/control planted", 1200, "full"),
    ("reorder-unit", "make -s -C tests/reorder test", 900, "ci"),
    ("reorder-planted-faults", "make -s -C tests/reorder planted", 1800, "full"),
    ("scatter-unit", "make -s -C tests/scatter test", 900, "ci"),
    ("scatter-planted-faults", "make -s -C tests/scatter planted", 1800, "full"),
    ("digitizer-unit", "make -s -C tests/digitizer test", 900, "ci"),
    ("digitizer-planted-faults", "make -s -C tests/digitizer mutants", 1800, "full"),
    ("beamformer-unit", "make -s -C tests/beamformer test", 900, "ci"),
    ("beamformer-planted-faults", "make -s -C tests/beamformer planted", 1800, "full"),
    ("beamformer-four-state", "make -s -C tests/beamformer test-icarus", 1800, "full"),
    ("ethernet-unit", "make -s -C tests/ethernet test", 900, "ci"),
    ("ethernet-planted-faults", "make -s -C tests/ethernet planted", 2400, "full"),
    ("planted-faults", "/usr/bin/python3 scripts/plant_faults.py run", 1200, "ci"),
    ("node-synthesis", "make -s synth", 1800, "ci"),
    ("node-pack", "make -s pack", 900, "ci"),
    ("protocol-models", "make -s model", 900, "full"),
    ("protocol-model-faults", "make -s -C model check-faults", 1800, "full"),
]


def read_known_misses():
    path = ROOT / "tests" / "known_misses.txt"
    misses = {}
    if not path.exists():
        return misses
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if not reason.strip():
            raise SystemExit(f"known_misses.txt: {name} has no reason")
        misses[name] = reason.strip()
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", default="ci")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--log-dir", default=str(ROOT / "build" / "checks"))
    args = parser.parse_args()

    known = read_known_misses()
    names = {name for name, *_ in CHECKS}
    unknown = set(known) - names
    if unknown:
        raise SystemExit(f"known_misses.txt names no such check: {sorted(unknown)}")

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    passed = failed = missed = 0

    for name, command, limit, group in CHECKS:
        if group != args.group and args.group != "all":
            continue
        if args.only and name not in args.only:
            continue
        log_path = log_dir / f"{name}.log"
        start = time.monotonic()
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=limit,
                                        env=dict(os.environ, TMPDIR="/tmp"))
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        seconds = time.monotonic() - start
        ok = code == 0

        # a listed miss must still fail, or the list is stale
        if name in known:
            if ok:
                verdict = "FAIL (listed as a known miss but passed)"
                failed += 1
            else:
                verdict = f"known miss ({known[name]})"
                missed += 1
        elif ok:
            verdict = "pass"
            passed += 1
        else:
            verdict = f"FAIL (exit {code})"
            failed += 1

        print(f"{name:32s} {verdict}  [{seconds:.0f} s]", flush=True)
        if not ok and name not in known:
            tail = log_path.read_text(errors="replace").splitlines()[-25:]
            for line in tail:
                print(f"    | {line}")

    if passed + failed + missed == 0:
        print("no check ran")
        print("0 passed, 1 failed")
        return 1
    print(f"known misses: {missed}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
