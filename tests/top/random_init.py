#!/usr/bin/env python3
"""Node scenario from random initial flop values, one run per seed."""

import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import run_top as top
from noderef import packets

NODE = 2
BLOCKS_PER_SYNC = 4
DEADLINE = 4
SYNC = 0x1000
FIRST_BLOCKS = 10

# A node reset waits for PLL0 to lock again, and the node answered about 140
# blocks after it in the first runs.
RELOCK_BLOCKS = 160
ETH_TX_AT = 12
NODE_AT = 24
SECOND_SYNC = SYNC + BLOCKS_PER_SYNC * ((NODE_AT + RELOCK_BLOCKS) // BLOCKS_PER_SYNC + 3)
SECOND_BLOCKS = 7
ETH_TX = 5
NODE_RESET = 31
SEEDS = (1, 2, 3, 4)

TABLE_ENTRY = 0x04000
TABLE_VERSION = 0x04200
TABLE_CONTROL = 0x0420C
ACTIVE_VERSION = 0x04210
ACTIVE_ENTRY = 0x04400
WEIGHT_STAGING = 0x0A000
WEIGHT_ROW_WRITE = 0x0A080
WEIGHT_CONTROL = 0x0A084
ROW = 5
SWITCH_REQUESTED = 0x2
ACTIVE_BANK = 0x1

HOST = {"mac": "02:00:00:00:10:01", "ip": "10.0.0.1", "port": 5000}
PORTS = top.specification_addresses(NODE)
PREAMBLE = bytes.fromhex("55555555555555d5")

read, write, request, ALL = top.read, top.write, top.request, top.ALL


def counters(stage):
    return request("packet counters, %s" % stage, *top.packet_counts(stage))


def arp_lines():
    return [top.line("frame %d %s" % (port, packets.arp_request(HOST, PORTS[port]).hex())) for port in range(3)]


def entry_reads(base):
    """Every entry of the default table, 32m + k, in requests of 64 reads."""
    reads = [read(base + 4 * index, value=index, mask=ALL) for index in range(128)]
    return [request("%s entries %d to %d" % ("active" if base == ACTIVE_ENTRY else "shadow", first, first + 63),
                    *reads[first:first + 64]) for first in range(0, 128, 64)]


def timing(sync):
    return [request("timing",
                    write(top.BLOCKS_PER_SYNC, BLOCKS_PER_SYNC),
                    write(top.DEADLINE, DEADLINE),
                    write(top.NEXT_SYNC_BSN_LOW, sync & ALL),
                    write(top.NEXT_SYNC_BSN_HIGH, sync >> 32),
                    read(top.BLOCKS_PER_SYNC, value=BLOCKS_PER_SYNC, mask=ALL),
                    read(top.DEADLINE, value=DEADLINE, mask=ALL))]


def enable():
    return [request("packet_enable on every port",
                    *[write(address, 1) for address in top.PACKET_ENABLE],
                    *[read(address, value=1, mask=ALL) for address in top.PACKET_ENABLE])]


def power_up():
    staging = [write(WEIGHT_STAGING + 4 * antenna, 0x00400000) for antenna in range(24)]
    return [
        top.ping("node answers", top.HEALTHY),
        request("table registers before any table write",
                read(TABLE_CONTROL, value=0, mask=ALL),
                read(ACTIVE_VERSION, value=0, mask=ALL),
                read(TABLE_VERSION, value=0, mask=ALL)),
        *entry_reads(ACTIVE_ENTRY),
        *entry_reads(TABLE_ENTRY),
        request("weight registers before any weight write",
                read(WEIGHT_CONTROL, value=0, mask=ALL),
                read(top.BF_STATUS, value=0, mask=SWITCH_REQUESTED | ACTIVE_BANK)),
        request("one weight row and one table entry written",
                *staging,
                write(WEIGHT_ROW_WRITE, ROW),
                read(WEIGHT_ROW_WRITE, value=ROW, mask=0x3FF),
                write(TABLE_ENTRY + 4 * 32 * NODE, 32 * NODE),
                read(TABLE_ENTRY + 4 * 32 * NODE, value=32 * NODE, mask=ALL)),
        *enable(),
        *timing(SYNC),
    ]


def first_traffic():
    return [("wait_bsn", SYNC + 2), *arp_lines(),
            ("wait_bsn", SYNC + FIRST_BLOCKS), counters("ten blocks"),
            ("wait_bsn", SYNC + ETH_TX_AT),
            top.discard("eth_tx reset set and cleared, its reply lost with the reply buffer", 20,
                        write(top.DOMAIN_RESET, top.bit(ETH_TX)),
                        write(top.DOMAIN_RESET, 0)),
            request("eth_tx out of reset", read(top.DOMAIN_STATE, value=0, mask=top.bit(ETH_TX))),
            ("wait_bsn", SYNC + ETH_TX_AT + 3), counters("after eth_tx"),
            ("wait_bsn", SYNC + ETH_TX_AT + 9), counters("after eth_tx later")]


def node_reset():
    return [("wait_bsn", SYNC + NODE_AT),
            top.discard("node reset", 50, write(top.DOMAIN_RESET, top.bit(NODE_RESET))),
            top.ping("first reply after the node reset", top.HEALTHY),
            request("reset values after the node reset",
                    read(top.DOMAIN_RESET, value=0, mask=ALL),
                    read(top.TIMING_STATUS, value=0, mask=1),
                    *[read(address, value=0, mask=ALL) for address in top.PACKET_ENABLE]),
            *enable(),
            # the load must arrive in the interval before its sync
            ("window", SECOND_SYNC - 3, SECOND_SYNC - 2), *timing(SECOND_SYNC),
            ("wait_bsn", SECOND_SYNC + 1), *arp_lines(),
            ("wait_bsn", SECOND_SYNC + SECOND_BLOCKS), counters("seven blocks after the node reset"),
            top.wait_us(30)]


def host_script(path):
    script = top.HostScript({"host": HOST, "ports": PORTS})
    script.lines.append("note power-up")
    window = None
    for step in power_up() + [("pps",)] + first_traffic() + node_reset():
        if step[0] == "pps":
            script.lines.append("pps")
        elif step[0] == "wait_bsn":
            script.lines.append("wait_bsn %016x" % step[1])
        elif step[0] == "window":
            window = step[1:]
        elif window is not None:
            script.steps([step], *window)
            window = None
        else:
            script.steps([step])
    header = ["node %d" % NODE, "sync_bsn %016x" % SYNC, "stream_start_bsn %016x" % SYNC,
              "blocks_per_sync %d" % BLOCKS_PER_SYNC,
              "host_address %s %s %d" % (packets.mac_bytes(HOST["mac"]).hex(), packets.ip_bytes(HOST["ip"]).hex(),
                                         HOST["port"]),
              "node_address %s %s" % (packets.mac_bytes(PORTS[0]["mac"]).hex(), packets.ip_bytes(PORTS[0]["ip"]).hex()),
              "timeout_us %d" % (6000 + (SECOND_SYNC + SECOND_BLOCKS - SYNC) * 6.4 + script.wait_total * 1.5)]
    path.write_text("\n".join(header + script.lines) + "\n")
    return script


def captured(capture, port):
    path = capture / ("port%d.hex" % port)
    if not path.exists():
        return []
    frames = []
    for text in path.read_text().splitlines():
        frame = bytes.fromhex(text.strip()) if text.strip() else b""
        frames.append(frame[8:] if frame.startswith(PREAMBLE) else frame)
    return frames


def beamlet_bsns(frames):
    return [int.from_bytes(frame[top.BSN_FIELD:top.BSN_FIELD + 8], "big") for frame in frames
            if len(frame) == packets.BEAMLET_FRAME_BYTES + 4]


def arp_answers(frames, port):
    want = packets.arp_reply(HOST, PORTS[port])
    return sum(1 for frame in frames if frame == want)


def reply_problems(script, capture):
    """Every reply of the script against its expected entries."""
    problems = []
    got = top.captured_replies(capture)
    for reply in script.replies:
        entries = got.get(reply["sequence"])
        if entries is None:
            problems.append("no reply to '%s'" % reply["purpose"])
            continue
        for (opcode, status, address, value, mask), entry in zip(reply["entries"], entries):
            if entry[0] != opcode or entry[1] != status or (entry[3] ^ value) & mask:
                problems.append("'%s': 0x%05X status %d data 0x%X, expected status %d data 0x%X under 0x%X"
                                % (reply["purpose"], address, entry[1], entry[3], status, value, mask))
        if len(entries) != len(reply["entries"]):
            problems.append("'%s': %d entries, expected %d" % (reply["purpose"], len(entries), len(reply["entries"])))
    return problems, got


def value(script, got, label):
    number, index = script.labels[label]
    entries = got.get(number)
    return entries[index][3] if entries and index < len(entries) else None


def output_problems(script, got, capture):
    """Beamlets on every port for each block of its residue, counters and ARP replies."""
    problems = []
    first_blocks = range(SYNC - DEADLINE, SYNC + FIRST_BLOCKS - DEADLINE)
    late_blocks = range(SYNC + ETH_TX_AT - 2, SYNC + ETH_TX_AT + 5)
    second_blocks = range(SECOND_SYNC - DEADLINE, SECOND_SYNC + SECOND_BLOCKS - DEADLINE)
    for port in range(3):
        frames = captured(capture, port)
        bsns = beamlet_bsns(frames)
        for name, blocks in (("from power-up", first_blocks), ("after the eth_tx reset", late_blocks),
                             ("after the node reset", second_blocks)):
            want = [bsn for bsn in blocks if bsn % 3 == port]
            missing = [bsn for bsn in want if bsns.count(bsn) != 1]
            if missing:
                problems.append("port %d %s: blocks %s not sent once" % (
                    port, name, " ".join("0x%X" % bsn for bsn in missing)))
        wrong = [bsn for bsn in bsns if bsn % 3 != port]
        if wrong:
            problems.append("port %d sent blocks of another port: %s" % (port, " ".join("0x%X" % b for b in wrong[:4])))
        answers = arp_answers(frames, port)
        if answers != 2:
            problems.append("port %d answered %d of 2 ARP requests" % (port, answers))

        sent = [value(script, got, "sent %d %s" % (port, stage)) for stage in
                ("ten blocks", "after eth_tx", "after eth_tx later", "seven blocks after the node reset")]
        dropped = [value(script, got, "dropped %d %s" % (port, stage)) for stage in
                   ("ten blocks", "after eth_tx", "after eth_tx later", "seven blocks after the node reset")]
        if None in sent + dropped:
            problems.append("port %d counters not read back" % port)
            continue
        counts = "sent %s, dropped %s" % ("/".join(map(str, sent)), "/".join(map(str, dropped)))
        expected_first = sum(1 for bsn in first_blocks[:-1] if bsn % 3 == port)
        expected_second = sum(1 for bsn in second_blocks[:-1] if bsn % 3 == port)
        if (sent[0] < expected_first or dropped[0] != 0 or sent[2] - sent[1] < 2 or dropped[2] != dropped[1]
                or sent[3] < expected_second or dropped[3] != 0):
            problems.append("port %d packet counters %s" % (port, counts))
    return problems


def run_seed(seed, sim, build, script, wall):
    start = time.monotonic()
    run = build / "runs" / ("seed_%d" % seed)
    capture = run / "capture"
    capture.mkdir(parents=True, exist_ok=True)
    for old in capture.iterdir():
        old.unlink()
    problems = []
    reset_arguments = ["+verilator+rand+reset+2", "+verilator+seed+%d" % seed] if seed else \
        ["+verilator+rand+reset+0"]
    try:
        with open(run / "sim.log", "w") as log:
            result = subprocess.run([str(sim), "+script=%s" % (build / "host.txt"), "+capture=%s" % capture]
                                    + reset_arguments, cwd=run, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=wall)
        if result.returncode != 0:
            problems.append("simulator exit %d" % result.returncode)
    except subprocess.TimeoutExpired:
        problems.append("simulator killed after %d s" % wall)
    failures, _ = top.tb_checks(capture / "tb_checks.txt")
    problems += ["testbench: %s" % text for text in failures]
    replies, got = reply_problems(script, capture)
    problems += replies
    problems += output_problems(script, got, capture)
    (run / "problems.txt").write_text("".join(text + "\n" for text in problems))
    return seed, problems, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1500, help="wall-clock limit per seed, seconds")
    parser.add_argument("--seeds", default=",".join(map(str, SEEDS)),
                        help="comma-separated seeds; 0 runs with every variable at zero")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    sim = Path(args.sim).resolve()
    build.mkdir(parents=True, exist_ok=True)
    seeds = [int(text) for text in args.seeds.split(",") if text.strip()]
    script = host_script(build / "host.txt")
    if not sim.exists():
        for seed in seeds:
            print("seed %-4d FAIL  simulator %s not built" % (seed, sim))
        print("0 passed, %d failed" % len(seeds))
        return 1

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda seed: run_seed(seed, sim, build, script, args.wall), seeds))
    failed = 0
    for seed, problems, seconds in results:
        print("seed %-4d %s  %d problems  [%.0f s]" % (seed, "FAIL" if problems else "pass", len(problems), seconds))
        for text in problems[:12]:
            print("    | %s" % text)
        if len(problems) > 12:
            print("    | and %d more" % (len(problems) - 12))
        failed += bool(problems)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
