#!/usr/bin/env python3
"""The host client's bring-up replayed at the node's pins, and its planted case."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(Path(__file__).resolve().parent))

from run_top import print_results, tb_checks  # noqa: E402
from noderef import packets  # noqa: E402
from noderef.checksum import internet_checksum  # noqa: E402

CLIENT = ROOT / "host" / "yankton_cli.py"
CONFIG = ROOT / "tests" / "cases" / "host_client.json"
MDIO_COMMAND = 0x00030
PHY_RESET = 0x00038
PHY_FIRST = 1


def phy_default(index, register):
    """Register value of the testbench's PHY model after power-up or a reset."""
    return 0x5000 | index << 10 | register << 5 | 0x000A


class PhyModel:
    """What the testbench's PHY model will show for each MDIO frame, in order."""

    def __init__(self):
        self.registers = {}
        self.released = 0x7
        self.expected = []

    def reset(self, value):
        for index in range(3):
            if self.released >> index & 1 and value >> index & 1:
                for register in range(32):
                    self.registers.pop((index, register), None)
        self.released = ~value & 0x7

    def command(self, value):
        write_bit, phy, register, data = value >> 28 & 1, value >> 21 & 0x1F, value >> 16 & 0x1F, value & 0xFFFF
        index = phy - PHY_FIRST
        present = 0 <= index < 3 and self.released >> index & 1
        if write_bit:
            if present:
                self.registers[(index, register)] = data
            self.expected.append("mdio_expect w %x %x %x" % (phy, register, data))
        else:
            data = self.registers.get((index, register), phy_default(index, register)) if present else 0xFFFF
            self.expected.append("mdio_expect r %x %x %x" % (phy, register, data))


def decode_commands(frame):
    """Commands of a request frame, by the reference model's parser; None for a frame the node must drop."""
    try:
        fields = packets.parse_udp(frame)
    except packets.FrameError:
        return None
    if fields["dst_port"] != packets.REGISTER_UDP_PORT:
        return None
    payload = fields["payload"]
    return [(payload[offset], int.from_bytes(payload[offset + 4:offset + 8], "big"),
             int.from_bytes(payload[offset + 8:offset + 12], "big")) for offset in range(4, len(payload), 12)]


def host_script(frames_path, config, script_path):
    """Testbench script from the client's frame file, with the board's PPS and the MDIO checks."""
    import json
    settings = json.loads(config.read_text())
    lines = ["node %d" % settings["node_number"], "sync_bsn %016x" % settings["sync_bsn"], "stream_start_bsn 0",
             "blocks_per_sync %d" % settings["blocks_per_sync"], "pps"]
    phy = PhyModel()
    total_us, requests = 0.0, 0
    for text in frames_path.read_text().splitlines():
        words = text.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "wait":
            lines.append("wait_us %s" % words[1])
            total_us += float(words[1])
        elif kind == "send":
            lines.append("frame 0 %s" % words[1])
        elif kind in ("ping", "request"):
            frame = bytes.fromhex(words[3])
            commands = decode_commands(frame)
            ip_ok = internet_checksum(frame[14:34]) == 0
            for opcode, address, data in (commands or []) if ip_ok else []:
                if opcode == packets.OPCODE_WRITE and address == PHY_RESET:
                    phy.reset(data)
                elif opcode == packets.OPCODE_WRITE and address == MDIO_COMMAND:
                    phy.command(data)
            lines.append("request %s 0 0 %s %s %s" % ("ping" if kind == "ping" else "reply", words[1], words[2],
                                                      words[3]))
            requests += 1
            total_us += float(words[1]) * (int(words[2]) if kind == "ping" else 1)
        else:
            raise ValueError("unparsed line in %s: %s" % (frames_path, text))
    lines.append("wait_us 20")
    lines += phy.expected
    limit_us = 2000 + total_us + 50 * requests
    lines.insert(4, "timeout_us %d" % limit_us)
    script_path.write_text("\n".join(lines) + "\n")


def run(name, sim, build, plant, wall):
    start = time.monotonic()
    folder = build / "runs" / name
    capture = folder / "capture"
    capture.mkdir(parents=True, exist_ok=True)
    for old in capture.iterdir():
        old.unlink()
    problems, notes = [], []

    # the client writes its frames first
    frames = folder / "frames.txt"
    command = [sys.executable, str(CLIENT), "record", "--config", str(CONFIG), "--frames", str(frames)]
    if plant:
        command += ["--plant", plant]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if result.returncode:
        return name, ["client record failed: %s" % (result.stdout + result.stderr).strip()], notes, 0.0
    host_script(frames, CONFIG, folder / "host.txt")

    if not Path(sim).exists():
        return name, ["simulator %s not built" % sim], notes, time.monotonic() - start
    try:
        with open(folder / "sim.log", "w") as log:
            result = subprocess.run([str(sim), "+script=%s" % (folder / "host.txt"), "+capture=%s" % capture],
                                    cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=wall)
        if result.returncode:
            problems.append("simulator exit %d" % result.returncode)
    except subprocess.TimeoutExpired:
        problems.append("simulator killed after %d s" % wall)
    failures, passes = tb_checks(capture / "tb_checks.txt")

    # the client then checks what came back
    result = subprocess.run([sys.executable, str(CLIENT), "check", "--config", str(CONFIG),
                             "--capture", str(capture)], capture_output=True, text=True, timeout=300)
    (folder / "check.txt").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    summary = lines[-1] if lines else "no output"
    failed_steps = [line.split("  ")[0].strip() for line in lines if line.rstrip().endswith("FAIL")]

    if not plant:
        problems += ["testbench: %s" % text for text in failures]
        if result.returncode or not summary.endswith(" 0 failed"):
            problems.append("client check: %s" % summary)
            problems += [line for line in lines if line.startswith("    |")][:8]
        notes.append("testbench: %d checks passed; client check: %s" % (passes, summary))
        notes += [line.strip() for line in lines if "packets over" in line or "beamlet frames of port" in line]
    else:
        # The node must drop the spoilt requests: no reply to the first of
        # them, and the testbench sees it unanswered as well.
        first = next((line for line in lines if line.rstrip().endswith("FAIL")), "")
        unanswered = [text for text in failures if "reply" in text]
        caught = result.returncode != 0 and "no reply" in result.stdout and unanswered
        notes.append("planted %s: client check %s, first failing step '%s', testbench: %s" % (
            plant, summary, first.split("  ")[0].strip(), unanswered[0] if unanswered else "no unanswered request"))
        if not caught:
            problems.append("the planted requests were not rejected (steps failing: %s)" % ", ".join(failed_steps))
    return name, problems, notes, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("tests", nargs="*", default=["top_host_client", "top_host_client_planted"])
    args = parser.parse_args()

    build = Path(args.build)
    known = {"top_host_client": None, "top_host_client_planted": "ipv4-checksum"}
    unknown = [name for name in args.tests if name not in known]
    if unknown:
        print("unknown test %s" % ", ".join(unknown))
        print("0 passed, 1 failed")
        return 1
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run, name, args.sim, build, known[name], args.wall) for name in args.tests]
        results = [future.result() for future in futures]
    return print_results(results)


if __name__ == "__main__":
    os.environ.setdefault("TMPDIR", "/tmp")
    sys.exit(main())
