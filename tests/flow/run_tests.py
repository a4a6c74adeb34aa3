#!/usr/bin/env python3
"""Planted and clean cases of the flow checks: ABC crash, release pins and unit growth."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
PYTHON = sys.executable

# ABC9 scripts that make ABC stop after the &write that Yosys puts before
# &mfs: &bmcs fails an assertion on a netlist without flops, and an unknown
# command ends the script with exit code 0.
ABC_CRASH = "+&st;&if,-K,4;&mfs;&bmcs"
ABC_SCRIPT_ERROR = "+&st;&if,-K,4;&mfs;&unknown_command"


class Results:
    def __init__(self):
        self.passed = self.failed = 0

    def report(self, name, ok, detail=""):
        print(f"{name:52s} {'pass' if ok else 'FAIL'}  {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, timeout=300, **options)


def last_line(result):
    lines = (result.stdout + result.stderr).strip().splitlines()
    return lines[-1] if lines else "(no output)"


# ABC crash check
def check_abc(results, build):
    build = build / "abc"
    build.mkdir(parents=True, exist_ok=True)

    for case, expected in [("abc_clean", 0), ("abc_crash", 1), ("abc_script", 1)]:
        netlist = build / f"{case}.json"
        netlist.write_text("{}\n")
        result = run([PYTHON, SCRIPTS / "check_abc.py", CASES / f"{case}.log", "--remove", netlist])
        kept = netlist.exists()
        results.report(f"check_abc on {case}.log", result.returncode == expected and kept == (expected == 0),
                       f"exit {result.returncode}, netlist {'kept' if kept else 'removed'}")

    result = run([PYTHON, SCRIPTS / "check_abc.py", build / "absent.log"])
    results.report("check_abc without a log", result.returncode == 1, last_line(result))

    # Real runs of Yosys on a small design, with ABC made to crash
    for name, script, expected in [("clean", None, 0), ("crash", ABC_CRASH, 1), ("script", ABC_SCRIPT_ERROR, 1)]:
        log = build / f"yosys_{name}.log"
        netlist = build / f"yosys_{name}.json"
        netlist.unlink(missing_ok=True)
        setting = f"scratchpad -set abc9.script {script}; " if script else ""
        synth = run(["yosys", "-q", "-l", str(log), "-p",
                     f"read_verilog {CASES / 'abc_crash.v'}; {setting}synth_ecp5 -top abc_crash -json {netlist}"],
                    env=dict(os.environ, TMPDIR="/tmp"))
        # Yosys itself must finish and write a netlist, or the case shows nothing
        if synth.returncode != 0 or not netlist.exists():
            results.report(f"Yosys run with ABC {name}", False,
                           f"Yosys exit {synth.returncode}, so the case no longer shows a carried-on run")
            continue
        result = run([PYTHON, SCRIPTS / "check_abc.py", log, "--remove", netlist])
        kept = netlist.exists()
        results.report(f"Yosys run with ABC {name}, check_abc", result.returncode == expected and
                       kept == (expected == 0), f"Yosys exit 0, check exit {result.returncode}, "
                       f"netlist {'kept' if kept else 'removed'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    results = Results()
    check_abc(results, args.build)
    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
