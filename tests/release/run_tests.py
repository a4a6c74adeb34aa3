#!/usr/bin/env python3
"""Release record on small planted release folders, the routing time limit on stand-in runs, and the quoted hashes
of documents: the cases that pass and the ways they must fail."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases"
RECORD = ROOT / "scripts" / "release_record.py"
HASHES = ROOT / "scripts" / "check_hashes.py"
LIMIT_SCRIPT = ROOT / "scripts" / "route_limit.py"
NETLIST = "a85b9f9a57091e18f048bac1afe99d7bcd8e223701d4408c0c606f3c3088a166"

CHECKS_PASS = {
    "ram_drivers.out": "ram drivers: 12 RAM cells (0 allowed, 0 failing)\nexit 0\n",
    "grade8_crossings.out": "crossing delays: pass, 0 over their bound, 0 groups not measured\nexit 0\n",
}
PNR_PASS = ("check_globals: pass, 15 clocks on globals\ncheck_placement: PASS: 85 ports on their planned balls\n"
            "pnr: done\n")

# A run stopped in routing: by scripts/route_limit.py at the limit, which
# leaves limit.txt, or otherwise
LIMIT = 12600
STOPPED = {"limit", "stopped"}

# name, log of each seed from 1, changed check files, text the record must print
CASES_RUN = [
    ("every seed met", ["met", "met", "met", "met"], {}, "release grade 8: pass"),
    ("committed seed misses bf_clk", ["missed", "met", "met", "met"], {},
     "committed seed 1: clock bf_clk missed, 116.00 MHz against 120.00"),
    ("committed seed lists hold violations", ["hold", "met", "met", "met"], {},
     "committed seed 1: 45 hold violations listed"),
    ("no other seed met", ["met", "missed", "missed", "hold"], {}, "none of the other seeds (2 3 4) met every clock"),
    ("crossing delay over its bound", ["met", "met", "met", "met"],
     {"grade8_crossings.out": "crossing delays: FAIL, 1 over their bound, 0 groups not measured\nexit 1\n"},
     "Routed crossing delays (crossing_delays.py): crossing delays: FAIL"),
    ("RAM driver check did not run", ["met", "met", "met", "met"], {"ram_drivers.out": None},
     "RAM write drivers (check_ram_drivers.py): no result line"),
    ("three seeds only", ["met", "met", "met"], {},
     "3 seeds reported (1 2 3); a release reports the committed seed and at least three others"),
    ("seed stopped at the routing limit", ["met", "limit", "met", "met"], {}, "release grade 8: pass"),
    ("committed seed stopped at the limit", ["limit", "met", "met", "met"], {},
     "committed seed 1: stopped at the routing time limit of 12600 s, after 12611 s of routing"),
    ("seed stopped before the limit", ["met", "stopped", "met", "met"], {},
     "seed 2: no routing result and not stopped at the routing time limit"),
    ("only stopped seeds beside the committed", ["met", "limit", "limit", "missed"], {},
     "none of the other seeds (2 3 4) met every clock"),
]


def build(folder, logs, changes):
    folder.mkdir(parents=True)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
    (folder / "commit.txt").write_text(commit.stdout)
    for seed, kind in enumerate(logs, 1):
        run = folder / f"grade8_seed{seed}"
        run.mkdir()
        shutil.copy(CASES / f"release_{'routing' if kind in STOPPED else kind}.log", run / "nextpnr.log")
        met = kind == "met"
        (run / "status.txt").write_text(f"{0 if met else 143 if kind in STOPPED else 1} 100\n")
        if kind == "limit":
            (run / "limit.txt").write_text(f"{LIMIT} 12611\n")

        # A run that stops in nextpnr writes no report, no checks and no bitstream
        if met:
            shutil.copy(CASES / "release_report.json", run / "report.json")
            (run / "pnr.out").write_text(PNR_PASS)
            (run / "node.bit").write_bytes(b"bitstream")
        else:
            (run / "pnr.out").write_text("")
    for name, text in {**CHECKS_PASS, **changes}.items():
        if text is not None:
            (folder / name).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path)
    args = parser.parse_args()
    base = args.build or ROOT / "build" / "release_record"

    failed = 0
    for index, (name, logs, changes, expect) in enumerate(CASES_RUN):
        folder = base / f"case{index}"
        shutil.rmtree(folder, ignore_errors=True)
        build(folder, logs, changes)
        result = subprocess.run([sys.executable, str(RECORD), "--release", str(folder),
                                 "--netlist", str(CASES / "release_report.json"), "--grade", "8", "--committed", "1",
                                 "--seeds", *[str(seed) for seed in range(1, len(logs) + 1)],
                                 "--route-limit", str(LIMIT), "--allow-dirty", "--output", str(folder / "record.md")],
                                capture_output=True, text=True, timeout=120)
        want_pass = expect.endswith(": pass")
        good = (result.returncode == 0) == want_pass and expect in result.stdout and (folder / "record.md").is_file()
        failed += not good
        print(f"{name:40s} {'pass' if good else 'FAIL'}  exit {result.returncode}")
        if not good:
            print(result.stdout[-3000:] + result.stderr[-3000:])
    limit_cases, limit_failed = check_route_limit(base / "route_limit")
    failed += limit_failed
    record = base / "case0" / "record.md"
    hash_cases, hash_failed = check_hashes(base / "hashes", record)
    failed += hash_failed
    total = len(CASES_RUN) + hash_cases + limit_cases
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


# name, router log of the watched run or None for a placing run, whether the
# log's folder is in the release folder, limit s, seconds watched, whether the
# run must be stopped, limit.txt expected
LIMIT_CASES = [
    ("route limit, router time over the limit", "release_routing.log", True, 100, 4, True, "100 6142"),
    ("route limit, still placing", None, True, 1, 4, False, None),
    ("route limit, wall time over the limit", "routing start only", True, 2, 6, True, "2 "),
    ("route limit, run of another folder", "release_routing.log", False, 100, 4, False, None),
]


def check_route_limit(folder):
    """scripts/route_limit.py on stand-in nextpnr processes: a python3 named nextpnr-ecp5 that sleeps."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    fake = folder / "nextpnr-ecp5"
    fake.symlink_to(sys.executable)
    failed = 0
    for index, (name, log, inside, limit, watch, stop, text) in enumerate(LIMIT_CASES):
        release = folder / f"case{index}" / "release"
        run = (release if inside else folder / f"case{index}" / "other") / "grade8_seed1"
        run.mkdir(parents=True)
        release.mkdir(exist_ok=True)
        if log is None:
            (run / "nextpnr.log").write_text("Info: Placing..\n")
        elif log.endswith(".log"):
            shutil.copy(CASES / log, run / "nextpnr.log")
        else:
            (run / "nextpnr.log").write_text("Info: Routing..\n")
        sleeper = subprocess.Popen([str(fake), "-c", "import time; time.sleep(60)", "--log", str(run / "nextpnr.log")])
        watcher = subprocess.Popen([sys.executable, str(LIMIT_SCRIPT), "--release", str(release), "--limit",
                                    str(limit), "--poll", "0.2"], stdout=subprocess.PIPE, text=True)
        try:
            sleeper.wait(timeout=watch)
        except subprocess.TimeoutExpired:
            pass
        stopped = sleeper.poll() is not None
        sleeper.kill()
        sleeper.wait()
        watcher.terminate()
        output = watcher.communicate(timeout=30)[0]
        limit_file = run / "limit.txt"
        written = limit_file.read_text() if limit_file.is_file() else None
        good = (stopped == stop and (written is None if text is None else written is not None and
                                     written.startswith(text)))
        failed += not good
        print(f"{name:40s} {'pass' if good else 'FAIL'}  {'stopped' if stopped else 'left running'}")
        if not good:
            print(output[-2000:], written)

    # Runs that make release keeps (ended) and runs it again (not ended)
    for kind, status, limit_text, want in [("met", "0 100", None, 0), ("missed", "1 100", None, 0),
                                            ("routing", "143 100", "12600 12611", 0), ("routing", "143 100", None, 1),
                                            ("met", None, None, 1)]:
        run = folder / f"ended_{kind}_{status is not None}_{limit_text is not None}" / "grade8_seed1"
        run.mkdir(parents=True)
        shutil.copy(CASES / f"release_{kind}.log", run / "nextpnr.log")
        if status is not None:
            (run / "status.txt").write_text(status + "\n")
        if limit_text is not None:
            (run / "limit.txt").write_text(limit_text + "\n")
        result = subprocess.run([sys.executable, str(LIMIT_SCRIPT), "--ended", str(run)], capture_output=True,
                                text=True, timeout=60)
        good = result.returncode == want
        failed += not good
        name = f"route limit, {kind} log, status {status or 'none'}, {'limit.txt' if limit_text else 'no limit.txt'}"
        print(f"{name:40s} {'pass' if good else 'FAIL'}  {'ended' if result.returncode == 0 else 'not ended'}")

    # A release folder that is not there is an error, not an empty watch
    result = subprocess.run([sys.executable, str(LIMIT_SCRIPT), "--release", str(folder / "absent"), "--limit", "5"],
                            capture_output=True, text=True, timeout=60)
    good = result.returncode == 1 and "route limit: FAIL" in result.stdout
    failed += not good
    print(f"{'route limit, no release folder':40s} {'pass' if good else 'FAIL'}  exit {result.returncode}")
    return len(LIMIT_CASES) + 6, failed


# name, document text or case file, extra arguments, expected exit, text the check must print
HASH_CASES = [
    ("release notes as they stood", CASES / "release_hashes_bad.rst", [], 1,
     "a85b9f9a...f6c7ca65 is not the record's short form a85b9f9a...3088a166"),
    ("release notes with the record's short form", CASES / "release_hashes_good.rst", [], 0, "check_hashes: pass"),
    ("first digits only", f"netlist ``{NETLIST[:8]}...``\n", [], 1, "is not the record's short form"),
    ("full hash of no record", f"netlist ``{NETLIST[:-1]}0``\n", [], 1, "is in no record and not in the hash list"),
    ("short form of no hash", "netlist ``0123abcd...89abcdef``\n", [], 1, "matches no hash"),
    ("hash list missing", CASES / "release_hashes_good.rst", ["--list", "absent.txt"], 1, "no hash list"),
]


def check_hashes(folder, record):
    """The short form of the record's netlist hash passes only when that record is given."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    cases = list(HASH_CASES)
    digest = next((line.split("|")[2].strip() for line in record.read_text().splitlines()
                   if line.startswith("| SHA-256 node.json |")), "") if record.is_file() else ""
    quoted = next((line.split("`")[1] for line in record.read_text().splitlines()
                   if line.startswith("| SHA-256 node.json, quoted as |")), "") if record.is_file() else ""
    document = f"netlist ``{quoted}``, in full ``{digest}``\n"
    cases.append(("short form taken from a record", document, ["--records", str(record)], 0, "check_hashes: pass"))
    cases.append(("the same without the record", document, [], 1, "matches no hash"))

    failed = 0
    for index, (name, source, arguments, expected, text) in enumerate(cases):
        if isinstance(source, Path):
            path = source
        else:
            path = folder / f"document{index}.rst"
            path.write_text(source)
        result = subprocess.run([sys.executable, str(HASHES), str(path)] + arguments, capture_output=True,
                                text=True, timeout=60, cwd=folder)
        good = result.returncode == expected and text in result.stdout
        failed += not good
        print(f"{'hashes, ' + name:40s} {'pass' if good else 'FAIL'}  exit {result.returncode}")
        if not good:
            print(result.stdout[-2000:] + result.stderr[-2000:])
    return len(cases), failed


if __name__ == "__main__":
    sys.exit(main())
