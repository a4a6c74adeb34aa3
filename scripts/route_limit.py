#!/usr/bin/env python3
"""Stop every release run that is still routing at the routing time limit.

route_limit.py --release DIR --limit SECONDS watches the nextpnr processes
whose log is DIR/gradeG_seedS/nextpnr.log. A run's routing time starts when
its log first shows the router's start line; the router's own progress lines
give the time too, and the larger of the two counts. At the limit the run
gets limit.txt, which the release record reads, and its nextpnr is stopped
with SIGTERM, so that pnr.sh ends with nextpnr's exit status and
release_run.sh records it. The script runs until it is stopped itself.

route_limit.py --ended RUN exits 0 when the run folder holds an ended run:
an exit status, and a log whose routing completed or a stop at the limit.
make release runs again a run that has not ended, one stopped by hand or
cut off by a crash."""

import argparse
import os
import re
import signal
import sys
import time
from pathlib import Path

ROUTER_START = "Info: Routing.."
# router1 progress: "Info:  iterations | arcs ... | overuse | time" with the
# elapsed routing seconds last
PROGRESS = re.compile(r"^Info: +\d+ \|.*\|\s*[\d.]+\s+([\d.]+)\|\s*$")


def nextpnr_runs(release):
    """Process id of each nextpnr whose log is in a run folder of the release folder."""
    runs = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            words = (entry / "cmdline").read_bytes().split(b"\0")
        except OSError:
            continue
        words = [word.decode(errors="replace") for word in words if word]
        if not words or not Path(words[0]).name.startswith("nextpnr"):
            continue
        for flag, value in zip(words, words[1:]):
            if flag == "--log":
                log = Path(value).resolve()
                if log.name == "nextpnr.log" and log.parent.parent == release:
                    runs[log.parent] = int(entry.name)
    return runs


def router_seconds(log):
    """Whether routing has started, and the router's last reported elapsed time."""
    try:
        text = log.read_text(errors="replace")
    except OSError:
        return False, 0.0
    if ROUTER_START not in text:
        return False, 0.0
    seconds = 0.0
    for line in reversed(text.splitlines()[-50:]):
        match = PROGRESS.match(line)
        if match:
            seconds = float(match.group(1))
            break
    return True, seconds


def ended(run):
    """An exit status, and routing completed or stopped at the limit."""
    status = run / "status.txt"
    log = run / "nextpnr.log"
    if not status.is_file() or not log.is_file():
        return False
    return (run / "limit.txt").is_file() or "Info: Routing complete." in log.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", type=Path)
    parser.add_argument("--limit", type=float, help="routing time limit in seconds")
    parser.add_argument("--poll", type=float, default=15.0, help="seconds between looks")
    parser.add_argument("--ended", type=Path, metavar="RUN", help="exit 0 if the run folder holds an ended run")
    args = parser.parse_args()
    if args.ended:
        return 0 if ended(args.ended) else 1
    if args.release is None or args.limit is None:
        parser.error("--release and --limit are needed")
    if args.limit <= 0:
        parser.error("--limit must be positive")
    release = args.release.resolve()
    if not release.is_dir():
        print(f"route limit: FAIL: {release} is not a folder")
        return 1

    started = {}
    stopped = set()
    print(f"route limit: watching nextpnr runs in {release}, limit {args.limit:.0f} s of routing", flush=True)
    while True:
        now = time.monotonic()
        for run, pid in nextpnr_runs(release).items():
            if (run, pid) in stopped:
                continue
            routing, reported = router_seconds(run / "nextpnr.log")
            if not routing:
                continue
            started.setdefault((run, pid), now)
            seconds = max(now - started[(run, pid)], reported)
            if seconds < args.limit:
                continue
            (run / "limit.txt").write_text(f"{args.limit:.0f} {seconds:.0f}\n")
            try:
                os.kill(pid, signal.SIGTERM)
            except ProcessLookupError:
                continue
            stopped.add((run, pid))
            print(f"route limit: {run.name} stopped after {seconds:.0f} s of routing, limit {args.limit:.0f} s",
                  flush=True)
        time.sleep(args.poll)


if __name__ == "__main__":
    sys.exit(main())
