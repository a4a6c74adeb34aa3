#!/usr/bin/env python3
"""The check runner on small fake checks: how a listed miss is judged, and the old rule planted."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases"
RUNNER = ROOT / "scripts" / "run_checks.py"
CHECKS = CASES / "checks_runner.json"
MISSES = CASES / "checks_known_misses.txt"

# The rule before listed misses named their failure: any failing exit, a
# time-out included, was taken as the known miss.
OLD_RULE = ('def listed_verdict(entry, code, text):\n',
            'def listed_verdict(entry, code, text):\n'
            '    return "listed as a known miss but passed" if code == 0 else None\n')


def run_runner(runner, work, extra=(), misses=MISSES):
    logs = work / "logs"
    shutil.rmtree(logs, ignore_errors=True)
    result = subprocess.run([sys.executable, str(runner), "--group", "ci", "--checks", str(CHECKS),
                             "--known-misses", str(misses), "--log-dir", str(logs), *extra],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(\S+)\s+(.*?)  \[\d+ s\]", line)
        if match:
            verdicts[match.group(1)] = match.group(2)
    return result, verdicts


def judge_cases(cases, verdicts):
    """Wrong cases, each with its verdict and the one expected."""
    wrong = []
    for case in cases:
        got = verdicts.get(case["name"])
        if got is None or not re.fullmatch(case["verdict"], got):
            wrong.append((case["name"], got, case["verdict"]))
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", default=str(RUNNER), help="runner under test")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks_runner"))
    args = parser.parse_args()
    runner = Path(args.runner).resolve()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    cases = json.loads(CHECKS.read_text())
    results = []

    # every case in one run
    result, verdicts = run_runner(runner, build / "all")
    wrong = {name: (got, wanted) for name, got, wanted in judge_cases(cases, verdicts)}
    for case in cases:
        problem = wrong.get(case["name"])
        results.append((f"case {case['name']}", problem and f"verdict {problem[0]!r}, expected {problem[1]!r}"))
    known = sum(case["verdict"].startswith("known miss") for case in cases)
    passes = sum(case["verdict"] == "pass" for case in cases)
    totals = f"known misses: {known}\n{passes} passed, {len(cases) - known - passes} failed\n"
    results.append(("totals and exit status",
                    None if result.returncode == 1 and result.stdout.endswith(totals)
                    else f"exit {result.returncode}, ended on {result.stdout.splitlines()[-2:]}"))

    # a selection of a known miss and a pass, which must pass
    result, verdicts = run_runner(runner, build / "only", ["--only", "listed_as_expected", "unlisted_passes"])
    results.append(("selection with --only",
                    None if result.returncode == 0 and sorted(verdicts) == ["listed_as_expected", "unlisted_passes"]
                    and result.stdout.endswith("known misses: 1\n1 passed, 0 failed\n")
                    else f"exit {result.returncode}, verdicts {verdicts}"))

    # an entry without its expected lines is refused
    result, verdicts = run_runner(runner, build / "bad", misses=CASES / "checks_known_misses_bad.txt")
    results.append(("entry without expected lines refused",
                    None if result.returncode != 0 and not verdicts and "expect" in result.stdout
                    else f"exit {result.returncode}, {len(verdicts)} checks ran"))

    # and so is a list that is not there
    result, verdicts = run_runner(runner, build / "bad", misses=CASES / "no_such_list.txt")
    results.append(("missing list refused",
                    None if result.returncode != 0 and not verdicts
                    else f"exit {result.returncode}, {len(verdicts)} checks ran"))

    # the old rule planted in a copy of the runner must get cases wrong
    if runner == RUNNER:
        planted = build / "old_rule" / "scripts" / "run_checks.py"
        planted.parent.mkdir(parents=True, exist_ok=True)
        text = RUNNER.read_text()
        if text.count(OLD_RULE[0]) != 1:
            results.append(("old rule planted", "plant site not found once"))
        else:
            planted.write_text(text.replace(*OLD_RULE))
            result, verdicts = run_runner(planted, build / "old_rule")
            wrong = judge_cases(cases, verdicts)
            results.append(("old rule planted", None if wrong else "no case judged wrong"))
            print(f"old rule planted: {len(wrong)} cases judged wrong "
                  f"({', '.join(name for name, _, _ in wrong)})")

    failed = 0
    for label, problem in results:
        print(f"{label:44s} {'FAIL' if problem else 'pass'}" + (f"  {problem}" if problem else ""))
        failed += problem is not None
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
