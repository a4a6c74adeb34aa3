#!/usr/bin/env python3
"""Release record of one speed grade from the runs of make release, in Markdown."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "syn" / "node"))
import summary  # noqa: E402

TOOLS = [["yosys", "-V"], ["nextpnr-ecp5", "--version"], ["ecppack", "--version"]]


def git(*args):
    return subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()


def tree_state(allow_dirty, failures):
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    if changed and not allow_dirty:
        failures.append("the worktree has uncommitted changes (ALLOW_DIRTY=1 to record anyway):\n" + changed)
    return commit, "uncommitted changes, allowed by ALLOW_DIRTY" if changed else "clean"


def sha256(path):
    if not path.is_file():
        return None
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def abbreviate(digest):
    """The short form that documents quote: the first and the last eight digits."""
    return f"{digest[:8]}...{digest[-8:]}"


def tool_version(command, failures):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"{command[0]}: {error}")
        return "not run"
    text = (result.stdout + result.stderr).strip().splitlines()
    if result.returncode != 0 or not text:
        failures.append(f"{' '.join(command)} exited {result.returncode}")
        return "not run"
    return text[0]


def check_file(path, pattern):
    """Result line and exit status of a check whose output ends with 'exit N'."""
    if not path.is_file():
        return None, None
    lines = path.read_text(errors="replace").splitlines()
    status = None
    if lines and re.fullmatch(r"exit \d+", lines[-1]):
        status = int(lines[-1].split()[1])
    found = [line for line in lines if re.search(pattern, line)]
    if found:
        return found[-1], status

    # No result line, so the last words of the check say why
    others = [line for line in lines if line.strip() and not re.match(r"exit \d+$|make(\[\d+\])?: ", line)]
    return (f"no result line, {others[-1].strip()}" if others else None), status


def read_run(run):
    """Clock figures, hold listing, exit status, run time and errors of one release run."""
    result = {"fmax": None, "hold": [], "status": None, "seconds": "not recorded", "errors": [], "log": "",
              "limit": None}
    status_path = run / "status.txt"
    if status_path.is_file():
        fields = status_path.read_text().split()
        if len(fields) == 2 and all(field.isdigit() for field in fields):
            result["status"], result["seconds"] = int(fields[0]), fields[1]
    # Written by scripts/route_limit.py when it stopped the run: the limit and
    # the routing seconds at the stop
    limit_path = run / "limit.txt"
    if limit_path.is_file():
        fields = limit_path.read_text().split()
        result["limit"] = fields if len(fields) == 2 and all(field.isdigit() for field in fields) else ["?", "?"]
    log_path = run / "nextpnr.log"
    if log_path.is_file():
        log = log_path.read_text(errors="replace")
        result["log"] = log
        result["fmax"] = summary.routed_fmax(log)
        result["hold"] = summary.hold_listed(log)
        result["errors"] = [line for line in log.splitlines() if line.startswith("ERROR:")]
    return result


def judge(seed, data):
    """Reasons that a run does not meet every clock and hold, empty when it does."""
    reasons = []
    if data["limit"] is not None:
        return [f"stopped at the routing time limit of {data['limit'][0]} s, after {data['limit'][1]} s of routing"]
    if data["status"] is None:
        return ["no exit status, the run did not finish"]
    if not data["log"]:
        return ["no nextpnr log"]
    if data["fmax"] is None:
        reasons.append("routing did not finish")
    else:
        if not data["fmax"]:
            reasons.append("no timing analysis after routing")
        for clock in summary.CLOCKS:
            entry = data["fmax"].get(clock)
            if entry is None:
                reasons.append(f"clock {clock} not reported")
            elif not entry["met"]:
                reasons.append(f"clock {clock} missed, {entry['achieved']:.2f} MHz against {entry['constraint']:.2f}")
            elif entry["level"] == "Warning":
                reasons.append(f"clock {clock} reported as a warning, so the run allowed timing failures")
        no_path = set(re.findall(r"Clock '\$?(?:glbnet\$)?([^']+)' has no interior paths", data["log"]))
        for clock in summary.NO_PATH_CLOCKS:
            if clock not in no_path and clock not in data["fmax"]:
                reasons.append(f"clock {clock} neither reported nor listed without paths")
    if data["hold"]:
        reasons.append(f"{data['hold'][-1]} hold violations listed")
    if data["status"] != 0 and not reasons:
        reasons.append(f"pnr.sh exited {data['status']}")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", type=Path, help="release folder of make release")
    parser.add_argument("--netlist", type=Path, help="synthesized node.json")
    parser.add_argument("--grade")
    parser.add_argument("--committed", help="committed seed of the grade")
    parser.add_argument("--seeds", nargs="+")
    parser.add_argument("--repeat", action="store_true", help="only the committed seed was run")
    parser.add_argument("--route-limit", type=int, help="routing time limit of the runs in seconds")
    parser.add_argument("--allow-dirty", action="store_true")
    parser.add_argument("--tree-only", action="store_true", help="check the worktree and stop")
    parser.add_argument("--output", type=Path)
    parser.add_argument("--quote", nargs="+", metavar="FILE", help="print the quoted form of each file's SHA-256")
    args = parser.parse_args()

    if args.quote:
        missing = [path for path in args.quote if sha256(Path(path)) is None]
        for path in args.quote:
            digest = sha256(Path(path))
            if digest is not None:
                print(f"{digest}  {abbreviate(digest)}  {path}")
        for path in missing:
            print(f"release: FAIL: {path} missing")
        return 1 if missing else 0

    failures = []
    commit, tree = tree_state(args.allow_dirty, failures)
    if args.tree_only:
        for failure in failures:
            print(f"release: FAIL: {failure}")
        return 1 if failures else 0
    if not all([args.release, args.netlist, args.grade, args.committed, args.seeds, args.output, args.route_limit]):
        parser.error("--release, --netlist, --grade, --committed, --seeds, --route-limit and --output are needed")
    if args.committed not in args.seeds:
        failures.append(f"committed seed {args.committed} is not among the seeds run")
    if len(set(args.seeds)) != len(args.seeds):
        failures.append(f"a seed is listed twice in {' '.join(args.seeds)}")
    if not args.repeat and len(set(args.seeds)) < 4:
        failures.append(f"{len(set(args.seeds))} seeds reported ({' '.join(args.seeds)}); a release reports the "
                        "committed seed and at least three others")

    # Commit at the start of the runs
    start_path = args.release / "commit.txt"
    start_commit = start_path.read_text().strip() if start_path.is_file() else None
    if start_commit != commit:
        failures.append(f"runs started at commit {start_commit}, record made at {commit}")

    versions = [(command[0], tool_version(command, failures)) for command in TOOLS]

    runs = {seed: read_run(args.release / f"grade{args.grade}_seed{seed}") for seed in args.seeds}
    reasons = {seed: judge(seed, data) for seed, data in runs.items()}
    committed_dir = args.release / f"grade{args.grade}_seed{args.committed}"
    committed = runs.get(args.committed)

    # Checks of the committed seed
    pnr_out = committed_dir / "pnr.out"
    checks = []
    line, _ = check_file(pnr_out, r"^check_globals: (pass|FAIL)")
    checks.append(("Global clock lines (check_globals.py)", line, line is not None and line.startswith("check_globals: pass")))
    line, _ = check_file(pnr_out, r"^check_placement: (PASS|FAIL)")
    checks.append(("Pin placement (check_placement.py)", line, line is not None and line.startswith("check_placement: PASS")))
    line, _ = check_file(pnr_out, r"^pnr: done")
    bitstream = committed_dir / "node.bit"
    checks.append(("Bitstream packed (ecppack)", line, line is not None and line.startswith("pnr: done")
                   and bitstream.is_file()))
    line, status = check_file(args.release / "ram_drivers.out", r"^ram drivers: \d+ RAM cells")
    checks.append(("RAM write drivers (check_ram_drivers.py)", line, status == 0 and line is not None))
    line, status = check_file(args.release / f"grade{args.grade}_crossings.out", r"^crossing delays: (pass|FAIL)")
    checks.append(("Routed crossing delays (crossing_delays.py)", line,
                   status == 0 and line is not None and line.startswith("crossing delays: pass")))

    if committed is not None:
        for reason in reasons[args.committed]:
            failures.append(f"committed seed {args.committed}: {reason}")
    for name, line, passed in checks:
        if not passed:
            failures.append(f"{name}: {line or 'no result line'}")

    # A run ends with a result or at the routing time limit; one without either
    # (stopped by hand, crashed, or its folder incomplete) leaves the rule on
    # the other seeds unjudged
    for seed, data in runs.items():
        if data["limit"] is not None and data["limit"][0] != str(args.route_limit):
            failures.append(f"seed {seed}: stopped at a limit of {data['limit'][0]} s, not the stated "
                            f"{args.route_limit} s")
        elif data["limit"] is None and data["fmax"] is None and seed != args.committed:
            failures.append(f"seed {seed}: no routing result and not stopped at the routing time limit "
                            f"({'; '.join(reasons[seed])})")

    others = [seed for seed in args.seeds if seed != args.committed]
    met_others = [seed for seed in others if not reasons[seed]]
    if others and not met_others:
        failures.append(f"none of the other seeds ({' '.join(others)}) met every clock")
    if not others and not args.repeat:
        failures.append("no other seed was run")

    report = None
    report_path = committed_dir / "report.json"
    if report_path.is_file():
        report = json.loads(report_path.read_text())

    # Record
    out = [f"# Release record, grade {args.grade}", ""]
    out += ["| Item | Value |", "|---|---|"]
    out += [f"| Commit | {commit} ({tree}) |", f"| Grade, committed seed | {args.grade}, {args.committed} |",
            "| Timing failures | stop nextpnr (no `--timing-allow-fail`, syn/node/release_run.sh) |",
            f"| Routing time limit | {args.route_limit} s; a run still routing then is stopped and not met "
            "(scripts/route_limit.py) |"]
    out += [f"| {name} | {version} |" for name, version in versions]
    for name, path in [("node.json", args.netlist), ("constraints/node.lpf", ROOT / "constraints" / "node.lpf"),
                       ("node.bit", bitstream)]:
        digest = sha256(path)
        if digest is None:
            failures.append(f"{path} missing")
        out.append(f"| SHA-256 {name} | {digest or 'missing'} |")
        if digest is not None:
            out.append(f"| SHA-256 {name}, quoted as | `{abbreviate(digest)}` |")
    out.append("")

    out += ["| Clock | Target MHz | " + " | ".join(f"Seed {seed}" for seed in args.seeds) + " |",
            "|---|---|" + "---|" * len(args.seeds)]
    for clock in summary.CLOCKS:
        target = None
        cells = []
        for seed in args.seeds:
            entry = (runs[seed]["fmax"] or {}).get(clock)
            if entry is None:
                cells.append("not reported")
                continue
            target = entry["constraint"]
            cells.append(f"{entry['achieved']:.2f}" + (" met" if entry["met"] else " missed"))
        out.append(f"| `{clock}` | {f'{target:.2f}' if target else '?'} | " + " | ".join(cells) + " |")
    out.append("")

    out += ["| Seed | Every clock and hold met | Hold violations listed | nextpnr and checks exit | Run time s |",
            "|---|---|---|---|---|"]
    for seed in args.seeds:
        data = runs[seed]
        met = "yes" if not reasons[seed] else "no: " + "; ".join(reasons[seed])
        hold = data["hold"][-1] if data["hold"] else "none listed"
        status = "not recorded" if data["status"] is None else str(data["status"])
        out.append(f"| {seed}{' (committed)' if seed == args.committed else ''} | {met} | {hold} | {status} | "
                   f"{data['seconds']} |")
    if args.repeat and not others:
        out += ["", "Only the committed seed was run (a repeat build), so the rule on the other seeds was not "
                "judged here."]
    out.append("")

    out += ["| Resource | Used | Available |", "|---|---|---|"]
    if report is None:
        failures.append(f"{report_path} missing, so no resource figures")
    for name in summary.RESOURCES:
        entry = report.get("utilization", {}).get(name) if report else None
        if entry is None and report is not None:
            failures.append(f"utilization of {name} not in {report_path}")
        if entry is None:
            out.append(f"| {name} | not reported | |")
        else:
            out.append(f"| {name} | {entry['used']} | {entry['available']} |")
    out.append("")

    out += ["| Check on the committed seed | Result |", "|---|---|"]
    out += [f"| {name} | {'pass' if passed else 'FAIL'}: `{line or 'no result line'}` |" for name, line, passed in checks]
    out.append("")

    errors = [line for seed in args.seeds for line in runs[seed]["errors"]]
    if errors:
        out += ["nextpnr errors:", "", "```"] + errors[:40] + ["```", ""]

    verdict = "FAIL" if failures else "pass"
    out += [f"Release grade {args.grade}: {verdict}", ""]
    out += [f"- {failure}" for failure in failures]
    args.output.write_text("\n".join(out).rstrip() + "\n")

    print("\n".join(out))
    for failure in failures:
        print(f"release grade {args.grade}: FAIL: {failure}")
    print(f"release grade {args.grade}: {verdict}, record in {args.output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
