#!/usr/bin/env python3
"""Line coverage of rtl/ by the node testbench alone and by every testbench together."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"

# name, make folder, target, make variables, job slots. Each testbench
# builds with COVERAGE=1 into its own folder under the coverage build, so
# the normal builds are never touched.
TESTBENCHES = [
    ("station", "tests/station", "ci", {"JOBS": "2"}, 2),
    ("top", "tests/top", "ci", {"JOBS": "6"}, 6),
    ("mesh_front", "tests/mesh/front", "test", {"JOBS": "1"}, 1),
    ("mesh_link", "tests/mesh/link", "test", {"JOBS": "1"}, 1),
    ("mesh_core", "tests/mesh/core", "test", {"JOBS": "1"}, 1),
    ("ethernet", "tests/ethernet", "test", {}, 1),
    ("digitizer", "tests/digitizer", "test", {"JOBS": "1"}, 1),
    ("beamformer", "tests/beamformer", "test", {}, 1),
    ("reorder", "tests/reorder", "test", {"JOBS": "1"}, 1),
    ("scatter", "tests/scatter", "test", {"JOBS": "1"}, 1),
    ("control", "tests/control", "test", {}, 1),
]
NODE = "top"
TIME_LIMIT = 7200


class CoverageError(Exception):
    pass


# Running the testbenches

def run_testbench(entry, build):
    name, folder, target, variables, _ = entry
    work = build / name
    work.mkdir(parents=True, exist_ok=True)
    for stale in [*work.rglob("coverage*.dat"), build / f"{name}.info", build / f"{name}.status.json"]:
        stale.unlink(missing_ok=True)
    commit = git_commit()
    trees = source_trees()
    command = ["make", "-s", "-C", str(ROOT / folder), target, f"BUILD={work}", "COVERAGE=1"]
    command += [f"{key}={value}" for key, value in variables.items()]
    start = time.monotonic()
    with open(build / f"{name}.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            code = "time-out"
    seconds = time.monotonic() - start

    data = sorted(work.rglob("coverage*.dat"))
    status = {"name": name, "exit": code, "seconds": round(seconds), "data_files": len(data), "commit": commit,
              "trees": trees}
    if data:
        merged = build / f"{name}.info"
        result = subprocess.run(["verilator_coverage", "--write-info", str(merged)] + [str(path) for path in data],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not merged.exists():
            status["exit"] = f"verilator_coverage exit {result.returncode}"
    (build / f"{name}.status.json").write_text(json.dumps(status) + "\n")
    return status


def run_all(entries, build, slots):
    """Start testbenches in list order whenever enough job slots are free."""
    free = [slots]
    lock = threading.Condition()
    results = {}

    def worker(entry):
        try:
            results[entry[0]] = run_testbench(entry, build)
        finally:
            with lock:
                free[0] += min(entry[4], slots)
                lock.notify_all()

    threads = []
    for entry in entries:
        need = min(entry[4], slots)
        with lock:
            while free[0] < need:
                lock.wait()
            free[0] -= need
        print(f"start {entry[0]}", flush=True)
        thread = threading.Thread(target=worker, args=(entry,))
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()
    return results


# Reading the merged data

def rtl_path(name):
    path = Path(name)
    if not path.is_absolute():
        path = ROOT / path
    path = Path(os.path.normpath(path))
    return path.relative_to(ROOT).as_posix() if path.is_relative_to(RTL) else None


def read_info(path):
    """Per rtl/ file, the hit count of every line that has a coverage point."""
    lines = {}
    current = None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if text.startswith("SF:"):
            name = rtl_path(text[3:])
            current = lines.setdefault(name, {}) if name else None
        elif text.startswith("DA:"):
            match = re.fullmatch(r"DA:(\d+),(\d+)", text)
            if not match:
                raise CoverageError(f"{path}:{number}: unparsed line {text!r}")
            if current is not None:
                line, count = int(match.group(1)), int(match.group(2))
                current[line] = max(current.get(line, 0), count)
        elif text == "end_of_record":
            current = None
        elif not re.match(r"(TN|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):", text) and text.strip():
            raise CoverageError(f"{path}:{number}: unparsed line {text!r}")
    return lines


def merge(tables):
    merged = {}
    for table in tables:
        for name, lines in table.items():
            target = merged.setdefault(name, {})
            for line, count in lines.items():
                target[line] = max(target.get(line, 0), count)
    return merged


def figures(table):
    files = {}
    for name, lines in sorted(table.items()):
        files[name] = (len(lines), sum(1 for count in lines.values() if count > 0))
    units = {}
    for name, (total, hit) in files.items():
        unit = name.split("/")[1]
        old = units.get(unit, (0, 0))
        units[unit] = (old[0] + total, old[1] + hit)
    total = sum(value[0] for value in files.values())
    hit = sum(value[1] for value in files.values())
    return files, units, (total, hit)


def percent(pair):
    total, hit = pair
    return 100.0 * hit / total if total else 0.0


def design_files():
    listed = [line.strip() for line in (RTL / "node.f").read_text().splitlines() if line.strip()]
    return [name for name in listed if name.startswith("rtl/")]


# Lines that Verilator counts but cannot show as run. A function called only
# in a parameter or generate condition runs at elaboration, so even its
# first line reads zero. A case arm whose only statement is a return reads
# zero even when its function runs, because the point sits after the jump.
# Neither is left out of the figures, and a return arm that really never
# runs looks the same, so the count is only an upper bound of the error.
def unmeasured(table, combined):
    found = {"elaboration": 0, "return_arm": 0}
    for name, lines in table.items():
        path = ROOT / name
        source = path.read_text().splitlines() if path.exists() else []
        functions = []
        start = None
        for number, text in enumerate(source, 1):
            if re.match(r"\s*function\b", text):
                start = number
            elif re.match(r"\s*endfunction\b", text) and start:
                functions.append((start, number))
                start = None
        for line, count in lines.items():
            inside = [first for first, last in functions if first <= line <= last]
            if count or not inside:
                continue
            if combined[name].get(inside[0], 0) == 0:
                found["elaboration"] += 1
            elif re.search(r"\breturn\b", source[line - 1]) and "?" not in source[line - 1]:
                found["return_arm"] += 1
    return found


# Report

def report(build, output, extra, minimum, figure):
    statuses = {}
    tables = {}
    for name, *_ in TESTBENCHES:
        status_path = build / f"{name}.status.json"
        info = build / f"{name}.info"
        if not status_path.exists():
            raise CoverageError(f"{name}: no coverage run in {build}")
        statuses[name] = json.loads(status_path.read_text())
        if not info.exists() or statuses[name]["data_files"] == 0:
            raise CoverageError(f"{name}: no merged coverage data ({statuses[name]['data_files']} data files)")
        tables[name] = read_info(info)
    for path in extra:
        tables[f"extra:{Path(path).name}"] = read_info(Path(path))

    failed_runs = [name for name, status in statuses.items() if status["exit"] != 0]
    commits = sorted({status.get("commit", "unknown") for status in statuses.values()})
    trees = sorted({status.get("trees", "unknown") for status in statuses.values()})
    node = tables[NODE]
    combined = merge(tables.values())
    design = design_files()
    missing = [name for name in design if name not in combined and has_statements(name)]
    outside = sorted(name for name in combined if name not in design)

    node_files, node_units, node_total = figures(node)
    all_files, all_units, all_total = figures(combined)
    summary = {
        "commit": " ".join(commits),
        "node": {"lines": node_total[0], "hit": node_total[1], "percent": round(percent(node_total), 2)},
        "combined": {"lines": all_total[0], "hit": all_total[1], "percent": round(percent(all_total), 2)},
        "units": {unit: {"node": round(percent(node_units.get(unit, (0, 0))), 1),
                         "combined": round(percent(pair), 1), "lines": pair[0]}
                  for unit, pair in all_units.items()},
        "testbenches": {name: dict(statuses[name], **dict(zip(("lines", "hit"), figures(tables[name])[2])))
                        for name in statuses},
        "unmeasured": {"node": unmeasured(node, combined), "combined": unmeasured(combined, combined)},
        "not_elaborated": missing,
        "no_line_points": [name for name in design if name not in combined and not has_statements(name)],
        "outside_node_list": outside,
    }
    output.mkdir(parents=True, exist_ok=True)
    (output / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    write_markdown(output / "report.md", summary, node_files, all_files, all_units, node_units)
    write_uncovered(output / "uncovered.txt", combined, node)

    print(f"node testbench alone:   {percent(node_total):5.1f} %  ({node_total[1]} of {node_total[0]} lines)")
    print(f"all testbenches:        {percent(all_total):5.1f} %  ({all_total[1]} of {all_total[0]} lines)")
    for unit, pair in sorted(all_units.items()):
        print(f"  {unit:12s} node {percent(node_units.get(unit, (0, 0))):5.1f} %   all {percent(pair):5.1f} %"
              f"   {pair[0]} lines")

    problems = []
    for name in failed_runs:
        problems.append(f"testbench {name} did not pass (exit {statuses[name]['exit']}), see {build / name}.log")
    # data of a testbench run again with --only on another tree
    if len(trees) > 1:
        problems.append(f"the testbenches ran on different trees of {', '.join(SOURCES)}: {'; '.join(trees)} "
                        f"(commits {' '.join(commits)})")
    if missing:
        problems.append(f"design files with statements but no coverage data: {' '.join(missing)}")
    value = percent(node_total if figure == "node" else all_total)
    if value < minimum:
        problems.append(f"{figure} line coverage {value:.1f} % is below {minimum:g} %")
    for text in problems:
        print(f"FAIL: {text}")
    print("coverage " + ("FAIL" if problems else "pass") + f" ({figure} figure, minimum {minimum:g} %)")
    return 1 if problems else 0


# Verilator gives line points to procedural blocks only, and none to
# continuous assignments or to functions, which it inlines into the caller
def has_statements(name):
    text = (ROOT / name).read_text()
    return re.search(r"\b(always\w*|initial|final)\b", text) is not None


SOURCES = ["rtl", "tests", "sim"]


def git_commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, stdout=subprocess.PIPE, text=True)
    return result.stdout.strip() + ("+changes" if sources_dirty() else "")


def sources_dirty():
    return subprocess.run(["git", "status", "--porcelain"] + SOURCES, cwd=ROOT, stdout=subprocess.PIPE,
                          text=True).stdout.strip() != ""


# The design and testbench trees, which decide the figures, so that a
# commit of scripts or documents alone does not part two runs
def source_trees():
    trees = subprocess.run(["git", "rev-parse"] + [f"HEAD:{folder}" for folder in SOURCES], cwd=ROOT,
                           stdout=subprocess.PIPE, text=True).stdout.split()
    return " ".join(tree[:10] for tree in trees) + (" +changes" if sources_dirty() else "")


def write_markdown(path, summary, node_files, all_files, all_units, node_units):
    rows = ["| Unit | Lines | Node testbench | All testbenches |", "|---|---|---|---|"]
    for unit, pair in sorted(all_units.items()):
        rows.append(f"| {unit} | {pair[0]} | {percent(node_units.get(unit, (0, 0))):.1f} % | {percent(pair):.1f} % |")
    rows.append(f"| total | {summary['combined']['lines']} | {summary['node']['percent']:.1f} % | "
                f"{summary['combined']['percent']:.1f} % |")
    rows += ["", "| File | Lines | Node testbench | All testbenches | Missed by all |", "|---|---|---|---|---|"]
    for name, pair in sorted(all_files.items()):
        rows.append(f"| {name} | {pair[0]} | {percent(node_files.get(name, (pair[0], 0))):.1f} % | "
                    f"{percent(pair):.1f} % | {pair[0] - pair[1]} |")
    rows += ["", "| Testbench | Exit | Wall time | Data files | Lines hit |", "|---|---|---|---|---|"]
    for name, status in summary["testbenches"].items():
        rows.append(f"| {name} | {status['exit']} | {status['seconds']} s | {status['data_files']} | "
                    f"{status['hit']} of {status['lines']} |")
    for figure in ("node", "combined"):
        counts = summary["unmeasured"][figure]
        lines, hit = summary[figure]["lines"], summary[figure]["hit"]
        left = lines - counts["elaboration"] - counts["return_arm"]
        rows += ["", f"{figure}: of the missed lines, {counts['elaboration']} are in functions run only at "
                 f"elaboration and {counts['return_arm']} are case arms that only return; without them the "
                 f"figure would be {100.0 * hit / left:.1f} % (not used for the check)"]
    rows += ["", "Design files without line points (structural, or functions only): "
             + ", ".join(summary["no_line_points"])]
    if summary["outside_node_list"]:
        rows.append("Files with data that the node file list does not name: " + ", ".join(summary["outside_node_list"]))
    path.write_text(f"Line coverage at {summary['commit']}\n\n" + "\n".join(rows) + "\n")


def write_uncovered(path, combined, node):
    out = []
    for name in sorted(combined):
        source = (ROOT / name).read_text().splitlines() if (ROOT / name).exists() else []
        for line, count in sorted(combined[name].items()):
            if count == 0:
                out.append(f"{name}:{line}: all  {source[line - 1].strip() if line <= len(source) else ''}")
        for line, count in sorted(node.get(name, {}).items()):
            if count == 0 and combined[name].get(line, 0) > 0:
                out.append(f"{name}:{line}: node  {source[line - 1].strip() if line <= len(source) else ''}")
    path.write_text("\n".join(out) + "\n")


# Planted inputs: each must make the report fail for its own reason

def planted(build):
    folder = build / "planted"
    folder.mkdir(exist_ok=True)
    summary = json.loads((build / "summary.json").read_text())
    lines = summary["combined"]["lines"]

    # as many never-reached lines as the design has, in a file that no testbench reaches
    dead = folder / "dead_lines.info"
    dead.write_text("TN:planted\nSF:rtl/planted/dead_lines.sv\n"
                    + "".join(f"DA:{line},0\n" for line in range(1, lines + 1)) + "end_of_record\n")
    # the clean data must pass at a floor just under its own figure, so that
    # each plant below fails for its own reason rather than a low figure
    floor = f"{summary['combined']['percent'] - 1.0:.2f}"
    above = f"{summary['combined']['percent'] + 0.1:.2f}"
    cases = [
        ("clean", ["--minimum", floor], None),
        ("dead_lines", ["--minimum", floor, "--extra-info", str(dead)], "line coverage"),
        ("unparsed_line", ["--minimum", floor, "--extra-info", str(ROOT / "tests/cases/coverage_unparsed.info")],
         "unparsed line"),
        ("threshold_above", ["--minimum", above], "is below"),
    ]
    failed = 0
    for name, arguments, reason in cases:
        command = [sys.executable, __file__, "report", "--build", str(build), "--output", str(folder)] + arguments
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        reasons = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "error"))]
        if reason is None:
            ok = result.returncode == 0
            verdict = "pass" if ok else "FAIL"
        else:
            ok = result.returncode != 0 and any(reason in line for line in reasons)
            verdict = "caught" if ok else "MISSED"
        failed += not ok
        print(f"{verdict:6s}  {name}: exit {result.returncode}, {reasons[-1] if reasons else 'no failure line'}")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["run", "report", "planted"])
    parser.add_argument("--build", default=str(ROOT / "build" / "coverage"))
    parser.add_argument("--jobs", type=int, default=9, help="job slots shared by the testbenches")
    parser.add_argument("--only", nargs="*", help="testbenches to run again, the others keep their data")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent of rtl/ lines")
    parser.add_argument("--figure", choices=["combined", "node"], default="combined")
    parser.add_argument("--extra-info", action="append", default=[])
    parser.add_argument("--output", help="folder for the report files (default the build folder)")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if shutil.which("verilator_coverage") is None:
        print("error: verilator_coverage not found")
        return 1
    if args.action == "planted":
        return planted(build)
    if args.action == "run":
        entries = [entry for entry in TESTBENCHES if not args.only or entry[0] in args.only]
        start = time.monotonic()
        for name, status in run_all(entries, build, args.jobs).items():
            print(f"{name:12s} exit {status['exit']}  {status['seconds']} s  {status['data_files']} data files",
                  flush=True)
        print(f"wall time {time.monotonic() - start:.0f} s")
    try:
        output = Path(args.output).resolve() if args.output else build
        return report(build, output, args.extra_info, args.minimum, args.figure)
    except CoverageError as error:
        print(f"error: {error}")
        print("coverage FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
