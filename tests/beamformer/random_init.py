#!/usr/bin/env python3
"""Run the beamformer power-up case from random initial values, one run per seed."""

import argparse
import pathlib
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import run_tests

# On the RTL of 388e9f6, 16 of these seeds (the first 14, 25, 36 and 58)
# switched banks before any write, and 72 refused the first staging write.
SEEDS = range(1, 257)
FLAGS = ["--x-initial", "unique", "--x-assign", "unique"]
PROBE = re.compile(r"^random probe (0x[0-9a-f]{8})$")


def run_seed(executable, work, seed, wall):
    start = time.monotonic()
    command = executable + ["+power_up", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    result, output = run_tests.run(command, False, wall)
    (work / f"seed_{seed}.log").write_text(output)

    problems = [line for line in output.splitlines() if line.startswith(("FAIL", "%Error"))]
    probe = None
    for line in output.splitlines():
        match = PROBE.match(line.strip())
        if match:
            probe = match.group(1)
    counts = run_tests.summary(output)
    if result is None:
        problems.append(f"not finished after {wall} s")
    elif result.returncode != 0:
        problems.append(f"simulator exit {result.returncode}")
    if counts is None:
        problems.append("no closing line from the testbench")
    elif counts[0] == 0 or counts[1] != 0:
        problems.append(f"{counts[0]} passed, {counts[1]} failed")
    if probe is None:
        problems.append("no random probe line")
    return seed, problems, probe, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, default=run_tests.ROOT / "rtl" / "beamformer")
    parser.add_argument("--work", type=pathlib.Path, default=run_tests.ROOT / "build" / "beamformer" / "random_init")
    parser.add_argument("--seeds", default=",".join(map(str, SEEDS)), help="comma-separated seeds")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall", type=int, default=30, help="wall-clock limit per seed, seconds")
    args = parser.parse_args()

    seeds = [int(text) for text in args.seeds.split(",") if text.strip()]
    if args.work.exists():
        shutil.rmtree(args.work)
    start = time.monotonic()
    executable = None
    if shutil.which("verilator") is not None:
        executable = run_tests.build("verilator", args.rtl.resolve(), args.work, flags=FLAGS)
    if executable is None:
        for seed in seeds:
            print(f"seed {seed} FAIL  model not built")
        print(f"0 passed, {len(seeds)} failed")
        return 1
    print(f"model built in {time.monotonic() - start:.0f} s")

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda seed: run_seed(executable, args.work, seed, args.wall), seeds))
    print(f"{len(seeds)} seeds run in {time.monotonic() - start:.0f} s")

    # Equal probes on every seed mean the model did not randomize, and the
    # case would then prove nothing.
    probes = {probe for _, _, probe, _ in results if probe is not None}
    same = len(seeds) > 1 and len(probes) == 1

    failed = 0
    for seed, problems, probe, seconds in results:
        if same:
            problems.append(f"random probe {probe} on every seed")
        if problems:
            print(f"seed {seed} FAIL  [{seconds:.1f} s]")
            for text in problems:
                print(f"    | {text}")
            failed += 1
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
