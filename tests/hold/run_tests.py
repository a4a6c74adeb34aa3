#!/usr/bin/env python3
"""nextpnr's hold analysis on a shift register, with and without a global clock."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def place_and_route(build, name, speed, options):
    log = build / f"{name}.log"
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", str(speed), "--seed", "1",
               "--json", str(build / "hold_chain.json"), "--lpf", str(CASES / "hold_chain.lpf"),
               "--log", str(log)] + options
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=600)
    text = log.read_text() if log.exists() else ""
    return result.returncode, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    passed = failed = 0

    def report(name, ok, detail):
        nonlocal passed, failed
        print(f"{name:44s} {'pass' if ok else 'FAIL'}  {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    synth = subprocess.run(["yosys", "-q", "-p", f"read_verilog {CASES / 'hold_chain.v'}; "
                            f"synth_ecp5 -top hold_chain -json {build / 'hold_chain.json'}"],
                           capture_output=True, text=True, timeout=600)
    if synth.returncode != 0:
        report("synthesis", False, synth.stderr.strip()[-200:])
        print(f"{passed} passed, {failed} failed")
        return 1

    for speed in (8, 7):
        # Clock on a global line: the tool must finish without a hold listing
        code, text = place_and_route(build, f"global_grade{speed}", speed, [])
        routed = "Routing complete" in text and re.search(r"Max frequency for clock", text)
        listed = re.findall(r"(\d+) Hold/min time violations", text)
        report(f"global clock, grade {speed}, none listed", code == 0 and routed and not listed,
               f"exit {code}, {'routed' if routed else 'not routed'}, hold lines {listed}")

        # Planted: the clock left on general routing skews the chain, so the
        # tool must list hold violations and stop without --timing-allow-fail
        code, text = place_and_route(build, f"fabric_grade{speed}", speed, ["--no-promote-globals"])
        listed = re.findall(r"(\d+) Hold/min time violations", text)
        caught = code != 0 and listed and int(listed[-1]) > 0
        report(f"planted clock skew, grade {speed}, listed", bool(caught),
               f"exit {code}, {listed[-1] if listed else 'no'} violations listed")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
