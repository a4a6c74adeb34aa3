#!/usr/bin/env python3
"""Fail a synthesis run whose log shows that ABC crashed or stopped early."""

import argparse
import re
import sys
from pathlib import Path

# When ABC dies after its first &write (one is placed before every &mfs),
# Yosys reads that early netlist back, warns, and goes on. A script error
# makes ABC stop with exit code 0, so Yosys does not even warn.
# "ABC: Error: ... Transformation has failed" is not listed, because &mfs
# prints it on every clean run of a netlist without carry boxes.
FAILURES = [
    re.compile(r"ABC: execution of (command|script) .* failed"),
    re.compile(r"ABC script did not complete successfully"),
    re.compile(r"^ABC: .*\bAborted\b"),
    re.compile(r"^ABC: .*Assertion .* failed"),
    re.compile(r"^ABC: .*(Segmentation fault|core dumped|Killed)"),
    re.compile(r"^ABC: \*\* cmd error"),
    re.compile(r"^ABC: .*NOT EQUIVALENT", re.IGNORECASE),
]

# Every ABC9 script ends with "time", which prints this line
ABC9_START = re.compile(r"^\d+(\.\d+)*\. Executing ABC9\.$")
ABC9_END = re.compile(r"^ABC: elapse: ")
NOTHING_TO_MAP = re.compile(r"^Don't call ABC as there is nothing to map")


def problems(lines):
    found = []
    open_run = None
    for number, line in enumerate(lines, start=1):
        line = line.rstrip("\n")
        if any(pattern.search(line) for pattern in FAILURES):
            found.append(f"line {number}: {line}")

        if ABC9_START.match(line):
            if open_run is not None:
                found.append(f"line {open_run}: ABC9 run never reached its end")
            open_run = number
        elif open_run is not None and (ABC9_END.match(line) or NOTHING_TO_MAP.match(line)):
            open_run = None
    if open_run is not None:
        found.append(f"line {open_run}: ABC9 run never reached its end")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="Yosys log written with -l")
    parser.add_argument("--remove", type=Path, nargs="*", default=[],
                        help="outputs to delete when the check fails, so that no later step uses them")
    args = parser.parse_args()

    if not args.log.is_file():
        found = [f"no log at {args.log}"]
    else:
        lines = args.log.read_text(errors="replace").splitlines()
        found = problems(lines)
        if not any(line.startswith("ABC: ") for line in lines) and not any(
                NOTHING_TO_MAP.match(line) for line in lines):
            found.append("no ABC output in the log (was it written with -l, without -q on ABC?)")

    if not found:
        print(f"check_abc: {args.log.name} clean")
        return 0

    for line in found:
        print(f"check_abc: {args.log}: {line}")
    for path in args.remove:
        if path.exists():
            path.unlink()
            print(f"check_abc: removed {path}")
    print(f"check_abc: ABC failed in {args.log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
