#!/usr/bin/env python3
"""Build the digitizer port testbench and run every test case."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

TESTS = (
    ["decoder", "idle", "normal", "skew"]
    + [f"slip_{position}" for position in range(10)]
    + ["crc_error", "crc_error_unaligned", "crc_error_flags", "dropped_frame", "extra_sync", "missing_sync",
       "bsn_mismatch", "port_mismatch", "code_error", "bsn_wrap", "large_bsn", "bsn_behind",
       "no_timing", "registers", "dig_reset", "link_reset", "dig_clock_stop", "lane_slip",
       "hunt_limit", "source_registers", "source_pseudo", "source_constant", "source_switch",
       "source_switch_in_frame", "source_reset", "source_grid"]
    + [f"late_lane_{characters}" for characters in (8, 11, 13, 16, 20)]
    + [f"{side}_lane_missing_start_{characters}" for side in ("lead", "trail") for characters in (1, 2, 3, 4)]
)

TIME_LIMIT = 300


def build(rtl_root, build_dir, coverage):
    files = [rtl_root / line.strip() for line in (rtl_root / "rtl/digitizer/files.f").read_text().split()
             if line.strip()]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", *(["--coverage-line"] if coverage else []),
               "--top-module", "tb_digitizer_port", "-Mdir", str(build_dir), "-o", "tb", "-j", "2",
               *map(str, files), str(ROOT / "tests/digitizer/tb_digitizer_port.sv")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not (build_dir / "tb").exists():
        print(result.stdout[-4000:])
        return False
    return True


def run(build_dir, name, coverage):
    log = build_dir / f"{name}.log"
    try:
        command = [str(build_dir / "tb"), f"+test={name}"]
        if coverage:
            command.append(f"+verilator+coverage+file+{build_dir}/coverage_{name}.dat")
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIME_LIMIT)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n"
        code = "time-out"
    log.write_text(output)
    passed = code == 0 and f"PASS {name}" in output.splitlines()
    summary = [line for line in output.splitlines() if line.startswith(f"{name}:")]
    return name, passed, summary[0] if summary else f"no summary (exit {code})", output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", default=str(ROOT))
    parser.add_argument("--build-dir", default=str(ROOT / "build/digitizer/sim"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--coverage", action="store_true", help="line coverage, one data file per test")
    args = parser.parse_args()

    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    names = args.only or list(TESTS)

    if not build(Path(args.rtl_root), build_dir, args.coverage):
        print("build failed")
        print(f"0 passed, {len(names)} failed")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: run(build_dir, name, args.coverage), names))

    passed = 0
    for name, ok, summary, output in results:
        passed += ok
        if not args.quiet:
            print(f"{'pass' if ok else 'FAIL'}  {name:16s} {summary}")
        if not ok and not args.quiet:
            for line in [line for line in output.splitlines() if "FAIL" in line][:5]:
                print(f"    | {line.strip()}")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
