#!/usr/bin/env python3
"""Build and run the beamformer unit testbench in Verilator or Icarus."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

COMMON = ["rtl/common/node_pkg.sv", "rtl/common/bit_sync.sv"]
MODELS = ["sim/ecp5/MULT18X18D.v", "sim/ecp5/PDPW16KD.v"]
UNIT = [
    "bf_multiplier.sv", "bf_ebr.sv", "bf_lane.sv", "bf_adder_tree.sv",
    "bf_requantizer.sv", "bf_weight_memory.sv", "bf_weight_control.sv",
    "beamformer.sv",
]
TESTBENCH = ["tests/beamformer/tb_beamformer.sv"]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def sources(rtl_dir):
    return ([str(ROOT / f) for f in COMMON + MODELS]
            + [str(rtl_dir / f) for f in UNIT]
            + [str(ROOT / f) for f in TESTBENCH])


def build(simulator, rtl_dir, work, coverage=False, flags=()):
    work.mkdir(parents=True, exist_ok=True)
    if simulator == "verilator":
        # Loop unrolling is capped because the testbench loops over whole
        # blocks, which would otherwise become tens of megabytes of C++.
        command = [
            "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
            "-Wno-style", "-Wno-TIMESCALEMOD", "-fno-inline",
            "--unroll-count", "4", "--unroll-stmts", "64",
            "--output-split", "20000", "-CFLAGS", "-O1", "-j", "2",
            "--top-module", "tb_beamformer", "--Mdir", str(work / "obj"),
            "-o", "tb_beamformer",
        ] + (["--coverage-line"] if coverage else []) + list(flags) + sources(rtl_dir)
        executable = [str(work / "obj" / "tb_beamformer")]
        if coverage:
            executable.append(f"+verilator+coverage+file+{work}/coverage.dat")
    else:
        command = ["iverilog", "-g2012", "-s", "tb_beamformer",
                   "-o", str(work / "tb_beamformer.vvp")] + sources(rtl_dir)
        executable = ["vvp", "-n", str(work / "tb_beamformer.vvp")]
    log = work / "build.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        return None
    return executable


def run(executable, quick, timeout):
    command = executable + (["+quick"] if quick else [])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "testbench timed out"
    return result, result.stdout + result.stderr


def summary(output):
    for line in reversed(output.splitlines()):
        match = SUMMARY.match(line.strip())
        if match:
            return int(match.group(1)), int(match.group(2))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--quick", action="store_true", help="load a sixteenth of the weight rows")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl" / "beamformer")
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--coverage", action="store_true", help="Verilator line coverage")
    args = parser.parse_args()

    work = args.work or ROOT / "build" / "beamformer" / args.simulator
    if work.exists():
        shutil.rmtree(work)
    if shutil.which("verilator" if args.simulator == "verilator" else "iverilog") is None:
        print("simulator not found")
        print("0 passed, 1 failed")
        return 1

    executable = build(args.simulator, args.rtl.resolve(), work, args.coverage)
    if executable is None:
        print("testbench did not build")
        print("0 passed, 1 failed")
        return 1

    result, output = run(executable, args.quick, args.timeout)
    (work / "run.log").write_text(output)
    for line in output.splitlines():
        if line.startswith(("FAIL", "seen:", "      ")) or line.endswith("blocks checked"):
            print(line)
    counts = summary(output)
    if result is None or counts is None:
        print(output[-2000:])
        print("no closing line from the testbench")
        print("0 passed, 1 failed")
        return 1
    passed, failed = counts
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 and result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
