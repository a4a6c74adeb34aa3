#!/usr/bin/env python3
"""Write replay.svh, the testbench task that replays tests/cases/reorder_*.txt."""

import argparse
import glob
import hashlib
import os
import re
import sys
import textwrap

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

EXPECTED_HEADINGS = ("expected with the design rule:", "expected:")
FAULT_HEADINGS = ("outcome with the fault:", "failure seen before the fix:")


class CaseError(Exception):
    pass


# case reader
def read_case(path):
    name = os.path.basename(path)
    lines = open(path).read().splitlines()
    case = {"events": [], "expected": [], "fault": []}
    section = None

    if not lines or not lines[0].startswith("# "):
        raise CaseError(f"{name}:1: first line must be '# <title>'")
    case["title"] = lines[0][2:].strip()

    for number, line in enumerate(lines[1:], start=2):
        text = line.strip()
        if not text:
            continue
        key, _, value = text.partition(":")
        if line == text and key in ("source", "setup") and value.strip() and section is None:
            case[key] = value.strip()
        elif line == text and text == "events:":
            section = "events"
        elif line == text and text in EXPECTED_HEADINGS:
            section = "expected"
        elif line == text and text in FAULT_HEADINGS:
            section = "fault"
        elif line != text and section == "events":
            match = re.fullmatch(r"(\d+)\. (.+)", text)
            if not match or int(match.group(1)) != len(case["events"]) + 1:
                raise CaseError(f"{name}:{number}: expected event {len(case['events']) + 1}: {line!r}")
            case["events"].append(match.group(2))
        elif line != text and section in ("expected", "fault"):
            case[section].append(text)
        else:
            raise CaseError(f"{name}:{number}: line not understood: {line!r}")

    for field in ("source", "setup", "events", "expected", "fault"):
        if not case.get(field):
            raise CaseError(f"{name}: no {field}")

    normal = "\n".join([case["title"], case["source"], case["setup"]] + case["events"]
                       + case["expected"] + case["fault"])
    case["digest"] = hashlib.sha256(normal.encode()).hexdigest()[:16]
    return case


# Replays, keyed by case file. Each one runs the case at the design's size
# (32 slots, D = 32, block n open for writes from local BSN n + 1 to n + 30 and
# read at n + 32) and carries the digest of the case text it was written
# against, so an edited case stops the build until its replay is checked.
REPLAYS = {
    "reorder_header_outside_window": ("ad1e3ccedff41f4f", """
        // block n - 32 committed on every port
        base = model_bsn + 33;
        wait_bsn(base - 31, 20);
        for (int q = 0; q < 4; q++) send_block(q, base - 32, model_version(base - 32));

        // header of n at the start of local block n
        wait_bsn(base, 0);
        send_block(2, base, model_version(base));

        // header of n during the read of n - 32, frame running on into n + 1
        wait_bsn(base, 120);
        expect_reading(name, base - 32);
        drive_start(1, base, model_version(base));
        replay_words(1, base, 0, 31);
        replay_stall(1, base + 1, 20);
        replay_words(1, base, 32, 63);
        replay_end(1, 1);

        wait_bsn(base + 33, 20);
        for (int q = 0; q < 4; q++) expect_missing(name, base - 32, q, 0);
        expect_missing(name, base, 1, 1);
        expect_missing(name, base, 2, 1);
    """),

    "reorder_read_past_boundary": ("b25cd3bdc6459f98", """
        // block n on every port
        base = model_bsn + 2;
        wait_bsn(base + 1, 20);
        for (int q = 0; q < 4; q++) send_block(q, base, model_version(base));

        // block n + 32 into the same slots as soon as its window opens
        wait_bsn(base + 33, 0);
        for (int q = 0; q < 4; q++) send_block(q, base + 32, model_version(base + 32));

        wait_bsn(base + 65, 20);
        for (int q = 0; q < 4; q++) begin
          expect_missing(name, base, q, 0);
          expect_missing(name, base + 32, q, 0);
        end
        expect_read_within_block(name, base);
        expect_read_within_block(name, base + 32);
    """),

    # The window of block n opens again only when the local BSN comes back to
    # the same low 32 bits. At design size that takes a load of the timing, so
    # the frame stays stalled while the timing is stopped and loaded again with
    # a BSN 2^32 - 4 blocks ahead.
    "reorder_stalled_frame_commit": ("912d1c1845502cc2", """
        // block n - 32 leaves its words in the slot
        base = model_bsn + 33;
        wait_bsn(base - 31, 20);
        send_block(3, base - 32, model_version(base - 32));

        // header in the last open block, word 0 after the close
        wait_bsn(base + 30, BLOCK_CYCLES - 30);
        drive_start(3, base, model_version(base));
        replay_stall(3, base + 31, 20);
        replay_word(3, base, 0);
        port_idle(3);

        // timing loaded again with the same low BSN bits
        timing_on = 0;
        start_timing(base + 64'h1_0000_0000 - 4);
        base += 64'h1_0000_0000;
        owner[3][base] = name;
        wait_bsn(base + 1, 20);
        replay_words(3, base, 1, 63);
        replay_end(3, 1);

        wait_bsn(base + 33, 20);
        expect_missing(name, base, 3, 1);
    """),

    "reorder_valid_kept": ("d3d705e7e3744809", """
        // block n committed on every port
        base = model_bsn + 2;
        wait_bsn(base + 1, 20);
        for (int q = 0; q < 4; q++) send_block(q, base, model_version(base));

        // second frame with word 0, CRC error inside the window
        wait_bsn(base + 5, 20);
        drive_start(1, base, model_version(base));
        replay_word(1, base, 0, 1);
        replay_end(1, 0);

        // second frame in the last open block, CRC error after the close
        wait_bsn(base + 30, BLOCK_CYCLES - 20);
        drive_start(2, base, model_version(base));
        replay_word(2, base, 0, 1);
        replay_stall(2, base + 31, 20);
        replay_end(2, 0);

        wait_bsn(base + 33, 20);
        expect_missing(name, base, 0, 0);
        expect_missing(name, base, 1, 1);
        expect_missing(name, base, 2, 1);
        expect_missing(name, base, 3, 0);
    """),

    "reorder_word_without_window": ("aec932a2a99fd29c", """
        // block n on ports 0 and 1 for a valid read alongside
        base = model_bsn + 2;
        wait_bsn(base + 1, 20);
        send_block(0, base, model_version(base));
        send_block(1, base, model_version(base));

        // header and first words in the last open block
        wait_bsn(base + 30, BLOCK_CYCLES - 40);
        drive_start(3, base, model_version(base));
        replay_words(3, base, 0, 9);

        // stalled through the close, resumed during the read of n
        replay_stall(3, base + 32, 100);
        expect_reading(name, base);
        replay_words(3, base, 10, 63);
        replay_end(3, 1);

        wait_bsn(base + 33, 20);
        expect_missing(name, base, 0, 0);
        expect_missing(name, base, 1, 0);
        expect_missing(name, base, 3, 1);
    """),
}


def replay_lines(stem, case):
    if stem not in REPLAYS:
        raise CaseError(f"{stem}.txt: no replay written for this case")
    digest, body = REPLAYS[stem]
    if case["digest"] != digest:
        raise CaseError(f"{stem}.txt: case text changed since its replay was written "
                        f"(digest {case['digest']}, replay written for {digest}); "
                        f"check the replay and update its digest")
    lines = [f"  // {case['title']}", f'  name = "{stem}";', "  start_test(name);"]
    lines += ["  " + line if line.strip() else "" for line in textwrap.dedent(body).strip("\n").split("\n")]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.cases, "reorder_*.txt")))
    stems = [os.path.splitext(os.path.basename(path))[0] for path in paths]
    lines = ["// Generated by tests/reorder/gen_replay.py from tests/cases/reorder_*.txt", "",
             "task automatic replay_cases();", "  string  name;", "  longint base;", ""]
    try:
        if not paths:
            raise CaseError(f"no reorder_*.txt in {args.cases}")
        orphans = sorted(set(REPLAYS) - set(stems))
        if orphans:
            raise CaseError(f"replay without a case file: {', '.join(orphans)}")
        for path, stem in zip(paths, stems):
            lines += replay_lines(stem, read_case(path))
    except CaseError as error:
        sys.exit(f"gen_replay.py: {error}")
    lines.append("endtask")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"gen_replay.py: {len(paths)} cases written to {args.output}")


if __name__ == "__main__":
    main()
