#!/usr/bin/env python3
"""Run the project's checks and print one result line each, then the totals."""

import argparse
import concurrent.futures
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# name, command, time limit in seconds, group, stage. Checks of one stage run
# side by side, every one of them at once; a stage starts when the one before
# it has finished. The top-level jobs share one simulator build, which the
# first of them makes under a lock.
TOP_CI = "top_registers top_sync_shift top_ci top_large_bsn top_dig_crc top_planted_top_ci"
TOP_RESETS = "top_resets_quiet top_resets_output top_resets_digitizer"
CHECKS = [
    ("lint", "make -s lint", 600, "ci", 1),
    ("reference-model", "make -s test-ref", 600, "ci", 1),
    ("host-client-unit", "make -s test-host", 300, "ci", 1),
    ("board-pin-table", "/usr/bin/python3 scripts/gen_board_pins.py --check && "
     "! /usr/bin/python3 scripts/gen_board_pins.py --check tests/cases/pins_bad.csv", 120, "ci", 1),
    ("primitive-models", "make -s -C tests/primitives -j3", 900, "ci", 1),
    ("io-clocking-pnr", "bash syn/io_test/run.sh", 900, "ci", 1),
    ("hold-analysis", "make -s -C tests/hold test", 600, "ci", 1),
    ("flow-checks", "make -s -C tests/flow test", 300, "ci", 1),
    ("io-budget-cases", "make -s -C tests/io_budget test", 300, "ci", 1),
    ("control-unit", "make -s -C tests/control test", 900, "ci", 1),
    ("reorder-unit", "make -s -C tests/reorder test", 900, "ci", 1),
    ("scatter-unit", "make -s -C tests/scatter test", 900, "ci", 1),
    ("digitizer-unit", "make -s -C tests/digitizer test", 900, "ci", 1),
    ("beamformer-unit", "make -s -C tests/beamformer test", 900, "ci", 1),
    ("beamformer-random-init", "make -s -C tests/beamformer random-init", 600, "ci", 1),
    ("ethernet-unit", "make -s -C tests/ethernet test", 900, "ci", 1),
    ("mesh-core-unit", "make -s -C tests/mesh/core test", 900, "ci", 1),
    ("mesh-parse-proof", "make -s -C tests/mesh/core proof", 300, "ci", 1),
    ("mesh-front-unit", "make -s -C tests/mesh/front test", 1800, "ci", 1),
    ("mesh-link-unit", "make -s -C tests/mesh/link test", 1200, "ci", 1),
    ("station-testbench", "make -s -C tests/station ci", 3600, "ci", 1),
    ("station-scripts", "make -s -C tests/station scripts", 600, "ci", 1),
    ("node-synthesis-and-pack", "make -s pack", 2400, "ci", 1),
    ("unit-synthesis", "make -s units", 1200, "ci", 1),
    ("top-testbench-build", "mkdir -p build/top && flock build/top/sim.lock make -s -C tests/top sim", 1800, "ci", 1),
    ("planted-faults", "/usr/bin/python3 scripts/plant_faults.py run --jobs 6", 2400, "ci", 1),
    ("ram-write-drivers", "make -s -C tests/ram_drivers test node", 900, "ci", 2),
    ("clock-crossings", "make -s -C tests/crossings test", 900, "ci", 2),
    ("release-record", "/usr/bin/python3 tests/release/run_tests.py", 300, "ci", 1),
    ("release-hashes", "/usr/bin/python3 scripts/check_hashes.py", 60, "ci", 1),
    ("flop-initial-values", "/usr/bin/python3 scripts/check_flop_init.py && "
     "/usr/bin/python3 scripts/check_flop_init.py --top flop_init_bad --sources tests/cases/flop_init_bad.sv "
     "--work build/flop_init_bad --expect-missing 3 && "
     "/usr/bin/python3 scripts/check_flop_init.py --top flop_init_good --sources tests/cases/flop_init_good.sv "
     "--work build/flop_init_good", 300, "ci", 1),
    ("check-runner", "/usr/bin/python3 tests/checks/run_tests.py", 120, "ci", 1),
    ("unit-resources", "make -s unit-resources", 300, "ci", 2),
    ("top-testbench", f'make -s -C tests/top ci TESTS="{TOP_CI}"', 3600, "ci", 1),
    ("top-reference-loss", 'make -s -C tests/top ci TESTS="top_reference_loss"', 3600, "ci", 1),
    ("top-enable", 'make -s -C tests/top ci TESTS="top_enable"', 3600, "ci", 1),
    ("top-pins", 'make -s -C tests/top ci TESTS="top_pins top_dig_skew top_enable_edge"', 3600, "ci", 1),
    ("top-resets", f'make -s -C tests/top ci TESTS="{TOP_RESETS}"', 3600, "ci", 1),
    ("top-host-client", "make -s -C tests/top host-client", 2700, "ci", 1),
    ("top-reset-reach", "make -s -C tests/top reach", 300, "ci", 1),
    ("top-random-init", "make -s -C tests/top random-init", 1800, "ci", 1),
    ("top-bringup", 'make -s -C tests/top ci TESTS="top_repeated top_test_source top_trim_short"', 3600, "ci", 1),
    ("top-testbench-long", "make -s -C tests/top long", 10800, "full", 1),
    ("top-reset-checks-planted", "make -s -C tests/top plant-resets", 7200, "full", 1),
    ("station-testbench-long", "make -s -C tests/station long", 14400, "full", 1),
    ("station-rates", "make -s -C tests/station rates", 21600, "full", 1),
    ("timing-full-intervals", "make -s -C tests/control timing-full", 900, "full", 1),
    ("digitizer-full-intervals", "make -s -C tests/digitizer frame-full", 1200, "full", 1),
    ("reorder-full-intervals", "make -s -C tests/reorder sync-full", 1800, "full", 1),
    ("control-planted-faults", "make -s -C tests/control planted", 3600, "full", 1),
    ("reorder-planted-faults", "make -s -C tests/reorder planted", 2400, "full", 1),
    ("scatter-planted-faults", "make -s -C tests/scatter planted", 7200, "full", 1),
    ("digitizer-planted-faults", "make -s -C tests/digitizer mutants", 1800, "full", 1),
    ("beamformer-planted-faults", "make -s -C tests/beamformer planted", 1800, "full", 1),
    ("beamformer-four-state", "make -s -C tests/beamformer test-icarus", 1800, "full", 1),
    ("ethernet-planted-faults", "make -s -C tests/ethernet planted", 2400, "full", 1),
    ("mesh-core-planted-faults", "make -s -C tests/mesh/core planted", 3600, "full", 1),
    ("mesh-front-planted-faults", "make -s -C tests/mesh/front planted", 3600, "full", 1),
    ("mesh-link-long", "make -s -C tests/mesh/link long", 3600, "full", 1),
    ("beamformer-ooc-grade8", "make -s -C syn/beamformer pnr SPEED=8 SEED=1", 3600, "full", 1),
    ("beamformer-ooc-grade7", "make -s -C syn/beamformer pnr SPEED=7 SEED=1", 3600, "full", 2),
    ("digitizer-ooc", "make -s -C syn/digitizer all", 3600, "full", 1),
    ("reorder-scatter-ooc-grade8", "sh syn/reorder/run.sh 8", 3600, "full", 1),
    ("reorder-scatter-ooc-grade7", "sh syn/reorder/run.sh 7", 3600, "full", 1),
    ("ethernet-ooc-grade8", "make -s -C syn/ethernet pnr8 check8", 3600, "full", 1),
    ("ethernet-ooc-grade7", "make -s -C syn/ethernet pnr7 check7", 3600, "full", 2),
    ("control-ooc", "bash syn/control/run.sh 1", 3600, "full", 1),
    ("control-ooc-grade7", "bash syn/control/run.sh 1 7", 3600, "full", 2),
    ("mesh-link-ooc", "make -s -C syn/mesh all", 3600, "full", 1),
    ("netlist-top-smoke", "make -s netlist-sim", 7200, "full", 1),
    ("node-four-state", "make -s -C tests/netlist test", 3600, "full", 1),
    ("release-pins", "make -s release-pins", 300, "full", 1),
    ("io-budget-routed", "/usr/bin/python3 scripts/io_budget.py build/node --work build/io_budget", 1800, "full", 1),
    ("crossing-routed-delays", "make -s -C tests/crossings routed planted-routed", 3600, "full", 1),
    ("protocol-models", "make -s model", 900, "full", 1),
    ("protocol-model-faults", "make -s -C model check-faults", 1800, "full", 2),
    ("line-coverage", "make -s coverage", 9000, "full", 1),
    ("line-coverage-node-testbench", "/usr/bin/python3 scripts/coverage.py report --figure node --output build/coverage/node",
     300, "full", 2),
    ("line-coverage-planted", "/usr/bin/python3 scripts/coverage.py planted", 600, "full", 2),
]


# Lines that show a crash or a check that could not run, whatever the check
CRASH_LINES = re.compile("|".join([
    r"^Traceback \(most recent call last\):",
    r"^Fatal Python error",
    r"Segmentation fault|Bus error|Illegal instruction|Floating point exception|core dumped",
    r"^make(\[\d+\])?: \*\*\* .*(Killed|Aborted|Terminated|Hangup|Error (12[6-9]|1[3-9]\d|2\d\d))$",
    r"^(\S+: )?(line \d+: )?\d+ (Killed|Aborted|Terminated)",
    r"terminate called|std::bad_alloc|MemoryError",
    r"Assertion [`'].*' failed|^ERROR: Assert",
    r"%Error: Internal Error",
    r"command not found|: not found$|No such file or directory",
]))
FIELDS = ("reason", "failures", "expect")


def read_known_misses(path):
    """Entries by check name: the reason, the pattern of the failure lines and the expected ones."""
    if not path.exists():
        raise SystemExit(f"no list of known misses at {path}")
    misses = {}
    entry = last = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name}:{number}"
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if not line[0].isspace():
            name = line.strip()
            if name in misses:
                raise SystemExit(f"{where}: {name} listed twice")
            entry = misses[name] = {"reason": "", "failures": None, "expect": []}
            last = None
            continue
        if entry is None:
            raise SystemExit(f"{where}: indented line before the first check name")
        key, colon, value = line.strip().partition(":")
        if not colon or key not in FIELDS:
            # a reason runs on over the lines below it
            if entry["reason"] and last == "reason":
                entry["reason"] += " " + line.strip()
                continue
            raise SystemExit(f"{where}: expected one of {', '.join(FIELDS)}, got {line.strip()!r}")
        last = key
        value = value.strip()
        if key == "reason":
            entry["reason"] = value
            continue
        try:
            pattern = re.compile(value)
        except re.error as error:
            raise SystemExit(f"{where}: bad pattern {value!r}: {error}")
        if key == "failures":
            entry["failures"] = pattern
        else:
            entry["expect"].append(pattern)
    for name, entry in misses.items():
        if not entry["reason"] or entry["failures"] is None or not entry["expect"]:
            raise SystemExit(f"{path.name}: {name} needs a reason, a failures pattern and at least one expect line")
    return misses


def listed_verdict(entry, code, text):
    """None if a listed check failed exactly as its entry expects, otherwise why it fails."""
    if code == 0:
        return "listed as a known miss but passed"
    if code == "timeout":
        return "timed out"
    if code < 0:
        return f"killed by signal {-code}"
    if code >= 126:
        return f"exit {code}, " + ("killed by signal %d" % (code - 128) if code > 128 else "command could not run")

    lines = [line.rstrip() for line in text.splitlines()]
    for line in lines:
        if CRASH_LINES.search(line):
            return f"crash or missing tool: {line.strip()}"

    failures = [line.strip() for line in lines if entry["failures"].search(line)]
    unexpected = [line for line in failures if not any(pattern.fullmatch(line) for pattern in entry["expect"])]
    missing = [pattern.pattern for pattern in entry["expect"] if not any(pattern.fullmatch(line) for line in failures)]
    problems = []
    if unexpected:
        more = f" and {len(unexpected) - 1} more" if len(unexpected) > 1 else ""
        problems.append(f"unexpected failure line: {unexpected[0]}{more}")
    if missing:
        more = f" and {len(missing) - 1} more" if len(missing) > 1 else ""
        problems.append(f"expected failure missing: {missing[0]}{more}")
    return "; ".join(problems) or None


def read_checks(path):
    """A table of checks to run instead of the project's, for testing the runner."""
    table = json.loads(path.read_text())
    return [(check["name"], check["command"], check["limit"], check.get("group", "ci"), check.get("stage", 1))
            for check in table]


def run_one(check, log_dir):
    name, command, limit, _, _ = check
    start = time.monotonic()
    with open(log_dir / f"{name}.log", "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, TMPDIR="/tmp"), start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = "timeout"
    return code, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", default="ci")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--log-dir", default=str(ROOT / "build" / "checks"))
    parser.add_argument("--jobs", type=int, default=None,
                        help="checks at once (default: a whole stage for ci, 5 otherwise)")
    parser.add_argument("--known-misses", default=os.environ.get("KNOWN_MISSES", str(ROOT / "tests" / "known_misses.txt")),
                        help="list of known misses (default $KNOWN_MISSES, else tests/known_misses.txt)")
    parser.add_argument("--checks", help="JSON table of checks to run instead of the project's")
    args = parser.parse_args()
    if args.jobs is None:
        args.jobs = 0 if args.group == "ci" else 5

    checks = read_checks(Path(args.checks)) if args.checks else CHECKS
    known = read_known_misses(Path(args.known_misses))
    names = {check[0] for check in checks}
    unknown = set(known) - names
    if unknown:
        raise SystemExit(f"{Path(args.known_misses).name} names no such check: {sorted(unknown)}")
    if args.only and set(args.only) - names:
        raise SystemExit(f"no such check: {sorted(set(args.only) - names)}")

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    passed = failed = missed = 0

    selected = [check for check in checks
                if (check[3] == args.group or args.group == "all") and (not args.only or check[0] in args.only)]
    for stage in sorted({check[4] for check in selected}):
        batch = [check for check in selected if check[4] == stage]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs or len(batch)) as pool:
            results = list(pool.map(lambda check: run_one(check, log_dir), batch))
        for (name, *_), (code, seconds) in zip(batch, results):
            log_path = log_dir / f"{name}.log"
            text = log_path.read_text(errors="replace")

            # a listed miss must fail in exactly its listed way, or the list is stale
            if name in known:
                why = listed_verdict(known[name], code, text)
                if why is None:
                    verdict = f"known miss ({known[name]['reason']})"
                    missed += 1
                else:
                    verdict = f"FAIL ({why})"
                    failed += 1
            elif code == 0:
                verdict = "pass"
                passed += 1
            else:
                verdict = "FAIL (timed out)" if code == "timeout" else f"FAIL (exit {code})"
                failed += 1

            print(f"{name:32s} {verdict}  [{seconds:.0f} s]", flush=True)
            if code != 0:
                for line in text.splitlines()[-25:]:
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
