#!/usr/bin/python3
"""Beamlet port tests: writes the stimulus, runs the testbench, checks its log."""

import argparse
import pathlib
import subprocess
import sys

import ethernet_model as model

HOST_MAC = 0x02AA00000001
HOST_IP = (10 << 24) | (2 << 16) | 2
HOST_PORT = 50123

# scenario operations, as read by the testbench
WAIT_NS, BLOCKS, WAIT_BLOCKS, SEND, CFG_WRITE, CFG_READ, STALL, BUS_RESET, BUS_CLOCK_STOP, \
    RESET_IN_FRAME, WAIT_TX_START, WAIT_REPLIES, FINISH, SEND_WITH_RESET, WAIT_BLOCK_START, \
    RESET = range(1, 17)


class Scenario:
    def __init__(self):
        self.steps = []
        self.frames = []
        self.requests = {}
        self.accesses = []

    def step(self, operation, a=0, b=0, c=0):
        self.steps.append((operation, a, b, c))

    def frame(self, port, data, name, request=None):
        number = len(self.frames)
        self.frames.append((port, data, name))
        if request is not None:
            self.requests[number] = request
        return number

    def send(self, port, data, name, request=None):
        self.step(SEND, self.frame(port, data, name, request))

    def request(self, name, sequence, commands, port=0, **options):
        payload = model.request_payload(sequence, commands)
        data = model.udp_frame(HOST_MAC, model.own_mac(0), HOST_IP, model.own_ip(0), HOST_PORT,
                               model.REQUEST_PORT, payload, **options)
        self.send(port, data, name, (sequence, commands))

    def blocks(self, bsn, count):
        self.step(BLOCKS, bsn >> 32, bsn & 0xFFFFFFFF, count)

    def cfg_write(self, port, offset, value, label=""):
        self.accesses.append(label)
        self.step(CFG_WRITE, port, offset, value)

    def cfg_read(self, port, offset, label=""):
        self.accesses.append(label)
        self.step(CFG_READ, port, offset)

    def enable(self, value=1, label=""):
        for port in range(3):
            self.cfg_write(port, model.PACKET_ENABLE, value, label)

    def write(self, directory):
        stream = bytearray()
        index = []
        for port, data, _ in self.frames:
            index += [port, len(stream), len(model.PREAMBLE) + len(data)]
            stream += model.PREAMBLE + data
        (directory / "frames.mem").write_text("".join(f"{b:02x}\n" for b in stream))
        (directory / "index.mem").write_text("".join(f"{v:x}\n" for v in index))
        (directory / "scenario.txt").write_text(
            "".join(f"{op} {a:x} {b:x} {c:x}\n" for op, a, b, c in self.steps))


def max_request(sequence):
    return [(2 if i % 3 == 0 else 1, 0x0B000 + 4 * (i % 40), sequence * 256 + i) for i in range(64)]


STATION_ID = 0x054
SRC_MAC_LOW, SRC_MAC_HIGH, SRC_IP = 0x008, 0x00C, 0x034
NEW_MAC, NEW_IP = 0x020000AABB02, 0x0A4D0209


def main_scenario():
    s = Scenario()
    s.enable()
    s.blocks(0xFFFFFFFB, 8)
    s.step(WAIT_BLOCKS)
    s.blocks(0x123456789ABCDEF0, 4)
    s.step(WAIT_BLOCKS)
    s.step(WAIT_NS, 25000)

    # register values and select bits on port 1
    for offset, value in [(0x000, 0x00A1A2A3), (0x004, 0x02B0), (0x038, 0xC0A80105),
                          (0x040, 5555), (0x01C, 0x1111), (0x020, 0x2222), (0x030, 0x3333),
                          (0x044, 0x4444), (0x058, 0x55), (0x05C, 0x66), (0x060, 0x77),
                          (0x068, 0xCCDDEEFF), (0x06C, 0x8899AABB), (0x080, 0xFF)]:
        s.cfg_write(1, offset, value)
    s.blocks(0x100, 6)
    s.step(WAIT_BLOCKS)
    s.cfg_write(1, 0x080, 0x5A)
    s.blocks(0x106, 3)
    s.step(WAIT_BLOCKS)
    s.step(WAIT_NS, 25000)

    # ARP
    s.send(1, model.arp_request(HOST_MAC, HOST_IP, model.own_ip(1)), "arp port 1")
    s.send(2, model.arp_request(HOST_MAC, HOST_IP, model.own_ip(2) + 7), "arp other address")
    bad = bytearray(model.arp_request(HOST_MAC, HOST_IP, model.own_ip(2)))
    bad[-1] ^= 0x40
    s.send(2, bytes(bad), "arp bad fcs")
    s.send(0, model.arp_request(HOST_MAC + 1, HOST_IP + 1, model.own_ip(0),
                                destination=model.own_mac(0)), "arp port 0 unicast")
    s.step(WAIT_NS, 5000)

    # a request whose reply is ready while port 0 sends a beamlet frame
    s.blocks(0x200, 3)
    s.step(WAIT_TX_START, 0)
    s.request("request during beamlet", 0x11223344,
              [(2, 0x09000, 0x0000000C), (1, 0x09000, 0), (1, 0x0A084, 0), (1, 0x200000, 0)])
    s.step(WAIT_BLOCKS)
    s.step(WAIT_REPLIES)
    s.step(WAIT_NS, 20000)

    # malformed and bad requests
    s.request("malformed length", 0x500, [(1, 0x01000, 0), (1, 0x01004, 0)],
              udp_length=8 + 4 + 24 + 5)
    s.request("malformed checksum", 0x501, [(1, 0x01000, 0)], break_checksum=True)
    payload = model.request_payload(0x502, [(1, 0x01000, 0)])
    bad = bytearray(model.udp_frame(HOST_MAC, model.own_mac(0), HOST_IP, model.own_ip(0),
                                    HOST_PORT, model.REQUEST_PORT, payload))
    bad[-3] ^= 0x01
    s.send(0, bytes(bad), "request bad fcs")
    s.step(WAIT_NS, 5000)

    # eight largest requests while the control unit stalls: seven fit
    s.step(STALL, 1)
    for i in range(8):
        s.request(f"full request {i}", 0x600 + i, max_request(i))
    s.step(STALL, 0)
    s.step(WAIT_REPLIES)
    s.step(WAIT_NS, 60000)

    # requests while the bus side is in reset or has no clock, then one after
    s.step(BUS_RESET, 1)
    s.request("request in bus reset", 0x700, [(1, 0x01000, 0)])
    s.step(BUS_RESET, 0)
    s.step(BUS_CLOCK_STOP, 1)
    s.request("request without bus clock", 0x701, [(1, 0x01000, 0)])
    s.step(BUS_CLOCK_STOP, 0)
    s.step(WAIT_NS, 2000)
    s.request("request after bus recovery", 0x702, [(1, 0x09000, 0)])
    s.step(WAIT_REPLIES)
    s.step(WAIT_NS, 20000)

    # counters and register port answers
    for port in range(3):
        for offset in range(0x100, 0x11C, 4):
            s.cfg_read(port, offset)
    s.cfg_read(0, 0x0FC)
    s.cfg_write(0, 0x100, 1)
    s.cfg_read(2, 0x034)
    s.step(FINISH)
    return s


def reset_scenario():
    s = Scenario()
    s.enable()
    s.blocks(0x300, 14)
    s.step(RESET_IN_FRAME, 0, 0, 3000)
    for port in range(3):
        s.cfg_read(port, model.PACKET_ENABLE, "after bf reset")
    s.enable()
    s.step(RESET_IN_FRAME, 1, 1, 3000)
    s.step(WAIT_BLOCKS)
    s.step(WAIT_NS, 25000)
    s.request("request before receive reset", 0x800, [(1, 0x09000, 0)])
    s.step(WAIT_REPLIES)
    s.step(WAIT_NS, 10000)

    # receive reset in the middle of a request, then a request after it
    payload = model.request_payload(0x801, max_request(1))
    frame = model.udp_frame(HOST_MAC, model.own_mac(0), HOST_IP, model.own_ip(0), HOST_PORT,
                            model.REQUEST_PORT, payload)
    s.step(SEND_WITH_RESET, s.frame(0, frame, "request cut by receive reset", (0x801, max_request(1))), 3000)
    s.step(WAIT_NS, 2000)
    s.request("request after receive reset", 0x802, [(1, 0x09000, 0)])
    s.step(WAIT_REPLIES)
    s.step(WAIT_NS, 10000)

    # bus reset while the reply of a large request is on the wire
    s.request("request whose reply is cut", 0x803, max_request(2))
    s.step(RESET_IN_FRAME, 3, 0, 2000)
    s.step(WAIT_NS, 20000)
    s.request("request after bus reset", 0x804, [(1, 0x09000, 0)])
    s.step(WAIT_REPLIES)
    s.step(WAIT_NS, 10000)
    s.step(FINISH)
    return s


def gate_scenario():
    s = Scenario()
    for port in range(3):
        s.cfg_read(port, model.PACKET_ENABLE, "from reset")
    s.blocks(0x400, 6)
    s.send(1, model.arp_request(HOST_MAC, HOST_IP, model.own_ip(1)), "arp while disabled")
    s.request("request while disabled", 0x900, [(1, 0x09000, 0)])
    s.step(WAIT_REPLIES)
    s.step(WAIT_BLOCKS)
    s.step(WAIT_NS, 25000)
    read_counters(s, "disabled from reset")

    # enabled 2 us into block 0x406, which stays ignored
    s.blocks(0x406, 7)
    s.step(WAIT_BLOCK_START, 2000)
    s.enable(1)
    s.step(WAIT_BLOCKS)
    s.step(WAIT_NS, 25000)

    # disabled 2 us into block 0x411, which is still sent
    s.blocks(0x410, 6)
    s.step(WAIT_BLOCK_START, 0)
    s.step(WAIT_BLOCK_START, 2000)
    s.enable(0)
    s.step(WAIT_BLOCKS)
    s.step(WAIT_NS, 25000)
    read_counters(s, "after enable and disable")

    # read-back
    for value in (0xFFFFFFFF, 0xFFFFFFFE, 0xFFFFFFFF):
        for port in range(3):
            s.cfg_write(port, model.PACKET_ENABLE, value, "read-back")
            s.cfg_read(port, model.PACKET_ENABLE, "read-back")
    s.blocks(0x420, 3)
    s.step(WAIT_BLOCKS)
    s.step(WAIT_NS, 25000)

    # bf_clk reset between blocks: packet_enable and a header field written
    # before it are kept, so the blocks after it are sent with that field
    for port in range(3):
        s.cfg_write(port, STATION_ID, 0x0700 + port, "station id")
    s.step(RESET, 0, 0)
    for port in range(3):
        s.cfg_read(port, model.PACKET_ENABLE, "after bf reset")
        s.cfg_read(port, STATION_ID, "station id after bf reset")
    s.blocks(0x423, 3)
    s.step(WAIT_BLOCKS)
    s.step(WAIT_NS, 25000)
    read_counters(s, "sent after bf reset")
    s.enable(0)
    s.blocks(0x426, 3)
    s.step(WAIT_BLOCKS)
    s.step(WAIT_NS, 25000)
    read_counters(s, "disabled after bf reset")

    # The packetizer's source fields are the port's own address: port 2 gets
    # a new one, answers ARP for it and no longer for the old one.
    s.cfg_write(2, SRC_MAC_LOW, NEW_MAC & 0xFFFFFFFF, "new address")
    s.cfg_write(2, SRC_MAC_HIGH, NEW_MAC >> 32, "new address")
    s.cfg_write(2, SRC_IP, NEW_IP, "new address")
    s.step(WAIT_NS, 2000)
    s.send(2, model.arp_request(HOST_MAC, HOST_IP, model.own_ip(2)), "arp old address")
    s.step(WAIT_NS, 5000)
    s.send(2, model.arp_request(HOST_MAC, HOST_IP, NEW_IP), "arp new address")
    s.step(WAIT_NS, 5000)
    s.step(FINISH)
    return s


def read_counters(s, label):
    for port in range(3):
        s.cfg_read(port, 0x100, label)
        s.cfg_read(port, 0x104, label)


SCENARIOS = {"main": main_scenario, "resets": reset_scenario, "gate": gate_scenario}


# log parsing

class Log:
    def __init__(self, path):
        self.lines = path.read_text().splitlines()
        self.blocks = []
        self.tx = {0: [], 1: [], 2: []}
        self.cmds = []
        self.cfg = []
        self.replies_done = []
        self.rx = {}
        self.resets = []
        self.done = False
        self.events = []
        self.unparsed = []
        for line in self.lines:
            try:
                self.parse(line.split())
            except (IndexError, ValueError):
                self.unparsed.append(line)

    def parse(self, words):
        kind = words[0]
        if kind == "BLOCK":
            self.blocks.append((int(words[1], 16), int(words[2]), int(words[3])))
        elif kind == "TX":
            data = bytes.fromhex(words[5]) if len(words) > 5 else b""
            self.tx[int(words[1])].append(
                {"start": int(words[2]), "end": int(words[3]), "error": int(words[4]),
                 "data": data})
        elif kind == "CMD":
            self.cmds.append(tuple(int(w, 16) for w in words[1:10]))
        elif kind == "CFG":
            self.cfg.append(tuple(int(w, 16) for w in words[1:6]) + (int(words[6]), int(words[7])))
        elif kind == "REPLYDONE":
            self.replies_done.append((int(words[1], 16), int(words[2])))
        elif kind == "RX":
            self.rx[int(words[1])] = (int(words[2]), int(words[3]), int(words[4]))
        elif kind == "RESET":
            self.resets.append(tuple(int(w) for w in words[1:5]))
        elif kind == "DONE":
            self.done = True
        elif kind not in ("STEP", "END"):
            raise ValueError(kind)
        self.events.append(words)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}")


def split_frame(frame):
    """Preamble check, then the frame bytes without preamble."""
    return frame["data"][:8] == model.PREAMBLE, frame["data"][8:]


def fcs_good(data):
    return len(data) >= 64 and model.fcs(data[:-4]) == data[-4:]


def beamlet_frames(log, port):
    return [f for f in log.tx[port] if len(f["data"]) == 8 + 1342]


def expected_beamlets(log):
    """Replays the log: register writes and blocks give the frame of each block.

    A bf_clk reset drops the block in progress. Frames still queued or on the
    wire at the reset are not modelled, so it must come between blocks.
    """
    registers = {port: model.default_registers(port) for port in range(3)}
    count = {port: 0 for port in range(3)}
    expected = []
    block = None
    for words in log.events:
        if words[0] == "CFG" and words[2] == "1":
            port, offset, data = int(words[1]), int(words[3], 16), int(words[4], 16)
            if offset in model.FIELDS:
                model.write_register(registers[port], offset, data)
        elif words[0] == "BLOCK":
            bsn = int(words[1], 16)
            block = None
            if model.forms_packet(registers[bsn % 3]):
                block = (bsn, int(words[2]), int(words[3]))
        elif words[0] == "RESET" and words[1] == "0":
            count = {port: 0 for port in range(3)}
            block = None
        elif words[0] == "END" and block is not None:
            bsn, sync, missing = block
            port = bsn % 3
            frame = model.beamlet_frame(registers[port], bsn, sync, missing, count[port])
            expected.append((bsn, port, frame))
            count[port] += 1
    return expected


def check_wire(results, log, label):
    problems = []
    for port in range(3):
        previous_end = None
        for frame in log.tx[port]:
            preamble_ok, data = split_frame(frame)
            if not preamble_ok:
                problems.append(f"port {port} preamble at {frame['start']}")
            if frame["error"]:
                problems.append(f"port {port} TX_ER at {frame['start']}")
            if len(data) < 64:
                problems.append(f"port {port} runt at {frame['start']}")
            if previous_end is not None and frame["start"] - previous_end < 12:
                problems.append(f"port {port} gap {frame['start'] - previous_end}")
            previous_end = frame["end"]
    results.check(f"{label}: preamble, SFD, no TX_ER, minimum length, gap of 12", not problems,
                  "; ".join(problems[:5]))


def check_main(log, results):
    results.check("main: testbench reached the end", log.done)
    results.check("main: every log line parsed", not log.unparsed, f"{log.unparsed[:3]}")
    check_wire(results, log, "main")

    # beamlet frames, byte for byte
    expected = expected_beamlets(log)
    seen = {port: [split_frame(f)[1] for f in beamlet_frames(log, port)] for port in range(3)}
    mismatches = []
    position = {port: 0 for port in range(3)}
    found = {}
    for bsn, port, frame in expected:
        index = position[port]
        position[port] += 1
        if index >= len(seen[port]):
            mismatches.append(f"bsn {bsn:x} missing on port {port}")
            continue
        got = seen[port][index]
        found[bsn] = got == frame
        if got != frame:
            first = next((i for i in range(min(len(got), len(frame))) if got[i] != frame[i]), None)
            mismatches.append(f"bsn {bsn:x} port {port} differs from byte {first}")
    extra = [p for p in range(3) if len(seen[p]) != position[p]]
    results.check("beamlet frames byte for byte (header, IPv4 checksum, payload order, FCS)",
                  not mismatches and not extra and len(expected) == 24,
                  f"{mismatches[:4]} extra {extra} expected {len(expected)}")

    wrap = [b for b, _, _ in expected if 0xFFFFFFFB <= b <= 0x100000002]
    results.check("round robin by BSN mod 3 across the 32-bit wrap",
                  len(wrap) == 8 and all(found.get(b) for b in wrap))
    high = [b for b, _, _ in expected if b >= 0x123456789ABCDEF0]
    results.check("round robin by BSN mod 3 of a large 64-bit BSN",
                  len(high) == 4 and all(found.get(b) for b in high))

    selected = [b for b, _, _ in expected if 0x100 <= b < 0x109 and b % 3 == 1]
    register_bsn = [frame[50:58] for b, _, frame in expected if b == 0x100]
    results.check("select bits take the register value of each datapath field",
                  len(selected) == 3 and all(found.get(b) for b in selected)
                  and register_bsn == [bytes.fromhex("8899aabbccddeeff")])

    # ARP
    arp_frames = {port: [split_frame(f)[1] for f in log.tx[port] if len(f["data"]) == 8 + 64
                         and split_frame(f)[1][12:14] == b"\x08\x06"] for port in range(3)}
    want1 = model.arp_reply(1, HOST_MAC, HOST_IP)
    want0 = model.arp_reply(0, HOST_MAC + 1, HOST_IP + 1)
    results.check("ARP request answered with the exact reply, none for another address",
                  arp_frames[1] == [want1] and arp_frames[0] == [want0] and arp_frames[2] == [],
                  f"{[len(arp_frames[p]) for p in range(3)]}")

    # register requests
    control = model.ControlModel()
    replies = [split_frame(f)[1] for f in log.tx[0]
               if split_frame(f)[1][12:14] == b"\x08\x00" and split_frame(f)[1][34:36] == b"\x0f\xa0"]
    names = {number: name for number, (_, _, name) in enumerate(scenario_frames["main"])}
    accepted_names = ["request during beamlet"] + [f"full request {i}" for i in range(7)] \
        + ["request after bus recovery"]
    expected_cmds = []
    expected_replies = []
    for number, (sequence, commands) in sorted(scenario_requests["main"].items()):
        if names[number] not in accepted_names:
            continue
        for i, (opcode, address, data) in enumerate(commands):
            expected_cmds.append((int(i == 0), int(i == len(commands) - 1), sequence, HOST_MAC,
                                  HOST_IP, HOST_PORT, opcode, address, data))
        entries = control.execute(commands)
        expected_replies.append(model.reply_frame(HOST_MAC, HOST_IP, HOST_PORT, sequence, entries,
                                                  len(expected_replies)))
    first_cmds = expected_cmds[:4]
    results.check("register request: commands out in order with request fields",
                  log.cmds[:4] == first_cmds, f"{log.cmds[:4]}")
    results.check("register request: reply frame byte for byte",
                  len(replies) >= 1 and replies[0] == expected_replies[0])

    # reply while a beamlet frame is on the wire of port 0
    done = [t for seq, t in log.replies_done if seq == 0x11223344]
    inside = None
    if done:
        for frame in beamlet_frames(log, 0):
            if frame["start"] <= done[0] <= frame["end"]:
                inside = frame
    reply_after = False
    if inside is not None:
        later = [f for f in log.tx[0] if f["start"] > inside["end"]]
        reply_after = bool(later) and split_frame(later[0])[1] == expected_replies[0] \
            and later[0]["start"] - inside["end"] >= 12 and fcs_good(split_frame(inside)[1])
    results.check("reply ready during a beamlet frame follows it, neither frame cut",
                  inside is not None and reply_after)

    # drops
    fcs_port0 = all(c[2] != 0x502 for c in log.cmds)
    malformed = all(c[2] not in (0x500, 0x501) for c in log.cmds)
    results.check("bad FCS frames dropped: no ARP reply, no command", fcs_port0 and not arp_frames[2])
    results.check("malformed requests dropped: no command", malformed)
    full_sequences = sorted({c[2] for c in log.cmds if 0x600 <= c[2] < 0x608})
    results.check("request that does not fit dropped whole, seven taken",
                  full_sequences == list(range(0x600, 0x607))
                  and len([c for c in log.cmds if 0x600 <= c[2] < 0x608]) == 7 * 64)
    results.check("requests dropped while the bus side is in reset or without clock",
                  all(c[2] not in (0x700, 0x701) for c in log.cmds)
                  and any(c[2] == 0x702 for c in log.cmds))
    results.check("all commands and all replies as the model expects",
                  log.cmds == expected_cmds and replies == expected_replies,
                  f"cmds {len(log.cmds)}/{len(expected_cmds)} replies {len(replies)}/{len(expected_replies)}")

    # counters and register port
    counters = {(c[0], c[2]): c[4] for c in log.cfg if c[1] == 0}
    sent = {port: len([b for b, p, _ in expected if p == port]) for port in range(3)}
    want = {}
    for port in range(3):
        want[(port, 0x100)] = sent[port]
        want[(port, 0x104)] = 0
    want.update({(0, 0x108): 15, (0, 0x10C): 1, (0, 0x110): 3, (0, 0x114): 2, (0, 0x118): 3,
                 (1, 0x108): 1, (1, 0x10C): 0, (1, 0x110): 0, (1, 0x114): 0, (1, 0x118): 0,
                 (2, 0x108): 1, (2, 0x10C): 1, (2, 0x110): 0, (2, 0x114): 0, (2, 0x118): 0})
    wrong = {k: (counters.get(k), v) for k, v in want.items() if counters.get(k) != v}
    results.check("counters: sent, dropped, frames, FCS errors, malformed, request drops",
                  not wrong, f"{wrong}")
    late = [c for c in log.cfg if c[6] > 8]
    status = {(c[0], c[1], c[2]): c[5] for c in log.cfg}
    results.check("register port answers within 8 cycles with status 0, 3 or 4",
                  not late and status.get((0, 0, 0x0FC)) == 3 and status.get((0, 1, 0x100)) == 4
                  and counters.get((2, 0x034)) == model.own_ip(2),
                  f"late {late[:3]}")


def check_resets(log, results):
    results.check("resets: testbench reached the end", log.done)
    results.check("resets: every log line parsed", not log.unparsed, f"{log.unparsed[:3]}")
    check_wire(results, log, "resets")
    bf_reset = [r for r in log.resets if r[0] == 0]
    tx_reset = [r for r in log.resets if r[0] == 1]

    def hit(reset, port):
        return [f for f in log.tx[port] if f["start"] <= reset[2] <= f["end"]]

    for label, resets, port in [("bf_clk", bf_reset, 0), ("eth_tx_clk", tx_reset, 1)]:
        frames = hit(resets[0], port) if resets else []
        ok = len(frames) == 1 and len(frames[0]["data"]) == 8 + 1342 \
            and not fcs_good(split_frame(frames[0])[1])
        results.check(f"{label} reset in mid-frame: frame finished at full length with bad FCS", ok)

    good = {}
    for port in range(3):
        for frame in beamlet_frames(log, port):
            data = split_frame(frame)[1]
            if fcs_good(data):
                bsn = int.from_bytes(data[50:58], "big")
                good[bsn] = (port, data)
    after = [b for b in range(0x300, 0x30E)
             if b in good and good[b][0] == b % 3
             and good[b][1][58:1338] == model.beamlet_payload(b)]
    later_blocks = [b for b in range(0x308, 0x30E)]
    results.check("frames after the resets are whole and on their port",
                  all(b in after for b in later_blocks), f"{sorted(set(later_blocks) - set(after))}")
    replies = [f for f in log.tx[0] if split_frame(f)[1][34:36] == b"\x0f\xa0"
               and fcs_good(split_frame(f)[1])]
    reply_sequences = [int.from_bytes(split_frame(f)[1][42:46], "big") for f in replies]
    results.check("register request served after the resets",
                  any(c[2] == 0x800 for c in log.cmds) and 0x800 in reply_sequences)

    rx_reset = [r for r in log.resets if r[0] == 2]
    results.check("eth_rx_clk reset in mid-request: no command of it, the next request served",
                  len(rx_reset) == 1 and all(c[2] != 0x801 for c in log.cmds)
                  and any(c[2] == 0x802 for c in log.cmds) and 0x802 in reply_sequences)

    kept = labelled(log, "resets", "after bf reset")
    results.check("bf_clk reset in mid-frame keeps packet_enable "
                  "(read from the first cycle after it)",
                  len(kept) == 3 and all(c[4] == 1 and c[5] == 0 and c[6] <= 8 for c in kept),
                  f"{kept}")

    bus_reset = [r for r in log.resets if r[0] == 3]
    cut = hit(bus_reset[0], 0) if bus_reset else []
    reply_bytes = 8 + 46 + 12 * 64 + 4
    results.check("bus_clk reset in mid-reply: frame finished at full length with bad FCS, "
                  "the next request served",
                  len(cut) == 1 and len(cut[0]["data"]) == reply_bytes
                  and not fcs_good(split_frame(cut[0])[1]) and 0x804 in reply_sequences)


def labelled(log, name, label):
    return [c for tag, c in zip(scenario_accesses[name], log.cfg) if tag == label]


def event_index(log, words):
    """Position in the log of the first event that starts with these words."""
    return next((i for i, e in enumerate(log.events) if e[:len(words)] == words), None)


def check_gate(log, results):
    results.check("gate: testbench reached the end", log.done)
    results.check("gate: every log line parsed", not log.unparsed, f"{log.unparsed[:3]}")
    check_wire(results, log, "gate")

    sent = {}
    for port in range(3):
        for frame in beamlet_frames(log, port):
            data = split_frame(frame)[1]
            sent.setdefault(int.from_bytes(data[50:58], "big"), []).append(
                (port, frame["start"], data))
    expected = {bsn: frame for bsn, _, frame in expected_beamlets(log)}

    def whole(bsn):
        frames = sent.get(bsn, [])
        return len(frames) == 1 and frames[0][0] == bsn % 3 and frames[0][2] == expected.get(bsn)

    def none_of(first, last):
        return not any(bsn in sent for bsn in range(first, last + 1))

    def reads(label, values):
        entries = [c for c in labelled(log, "gate", label) if c[1] == 0]
        return len(entries) == len(values) and all(
            c[4] == v and c[5] == 0 and c[6] <= 8 for c, v in zip(entries, values))

    def counters(label, sent_counts):
        values = []
        for port in range(3):
            values += [sent_counts[port], 0]
        return reads(label, values)

    def between(first, second, words):
        # the register write fell inside the block it was meant for
        a, b, c = (event_index(log, ["BLOCK", f"{first:016x}"]),
                   event_index(log, words), event_index(log, ["BLOCK", f"{second:016x}"]))
        return None not in (a, b, c) and a < b < c

    results.check("disabled from reset: packet_enable reads 0, blocks 400 to 405 give no packet "
                  "and leave packets_sent and packets_dropped at 0",
                  reads("from reset", [0, 0, 0]) and none_of(0x400, 0x405)
                  and counters("disabled from reset", [0, 0, 0]),
                  f"sent {[hex(b) for b in sorted(sent) if b < 0x406]}")

    results.check("enable 2 us into block 406: that block is ignored, packets from block 407 on",
                  between(0x406, 0x407, ["CFG", "2", "1", "084", "00000001"])
                  and none_of(0x406, 0x406) and all(whole(b) for b in range(0x407, 0x40D)),
                  f"sent {[hex(b) for b in sorted(sent) if 0x406 <= b < 0x40D]}")

    step = event_index(log, ["STEP", "5", "2", "84", "0"])
    after_write = step is not None and bool(sent.get(0x411)) \
        and sent[0x411][0][1] > int(log.events[step][5])
    results.check("disable 2 us into block 411: that block is finished and sent after the write, "
                  "blocks 412 to 415 are ignored",
                  between(0x411, 0x412, ["CFG", "2", "1", "084", "00000000"]) and after_write
                  and whole(0x410) and whole(0x411) and none_of(0x412, 0x415),
                  f"sent {[hex(b) for b in sorted(sent) if 0x410 <= b < 0x416]}")

    arp = [split_frame(f)[1] for f in log.tx[1] if split_frame(f)[1][12:14] == b"\x08\x06"]
    replies = [split_frame(f)[1] for f in log.tx[0] if split_frame(f)[1][34:36] == b"\x0f\xa0"]
    commands = [(1, 0x09000, 0)]
    want_reply = model.reply_frame(HOST_MAC, HOST_IP, HOST_PORT, 0x900,
                                   model.ControlModel().execute(commands), 0)
    results.check("ARP and register replies sent while beamlet output is disabled",
                  arp == [model.arp_reply(1, HOST_MAC, HOST_IP)] and replies == [want_reply],
                  f"arp {len(arp)} replies {len(replies)}")

    arp2 = [split_frame(f)[1] for f in log.tx[2] if split_frame(f)[1][12:14] == b"\x08\x06"]
    results.check("new eth_src_mac and ip_src_addr of port 2: ARP answered for the new address "
                  "with the new MAC, the old address no longer answered",
                  arp2 == [model.arp_reply(2, HOST_MAC, HOST_IP, NEW_MAC, NEW_IP)],
                  f"{len(arp2)} ARP replies on port 2")

    gated = list(range(0x407, 0x40D)) + [0x410, 0x411]
    results.check("packets_sent counts only the blocks sent, packets_dropped stays 0",
                  counters("after enable and disable",
                           [len([b for b in gated if b % 3 == port]) for port in range(3)]),
                  f"{labelled(log, 'gate', 'after enable and disable')}")

    registers = model.default_registers(0)
    want = []
    for value in (0xFFFFFFFF, 0xFFFFFFFE, 0xFFFFFFFF):
        model.write_register(registers, model.PACKET_ENABLE, value)
        want += [model.read_register(registers, model.PACKET_ENABLE)] * 3
    writes = [c for c in labelled(log, "gate", "read-back") if c[1] == 1]
    results.check("packet_enable reads 1 after 0xFFFFFFFF and 0 after 0xFFFFFFFE, "
                  "blocks 420 to 422 sent",
                  want == [1, 1, 1, 0, 0, 0, 1, 1, 1] and reads("read-back", want)
                  and len(writes) == 9 and all(c[5] == 0 for c in writes)
                  and all(whole(b) for b in range(0x420, 0x423)),
                  f"{labelled(log, 'gate', 'read-back')}")

    results.check("bf_clk reset keeps packet_enable and app_station_id (read from the first cycle "
                  "after it), blocks 423 to 425 sent with them and counted from 0",
                  any(r[0] == 0 for r in log.resets) and reads("after bf reset", [1, 1, 1])
                  and reads("station id after bf reset", [0x0700, 0x0701, 0x0702])
                  and all(whole(b) and expected[b][44:46] == (0x0700 + b % 3).to_bytes(2, "big")
                          for b in range(0x423, 0x426))
                  and counters("sent after bf reset", [1, 1, 1]),
                  f"{labelled(log, 'gate', 'after bf reset')} "
                  f"{labelled(log, 'gate', 'station id after bf reset')} "
                  f"sent {[hex(b) for b in sorted(sent) if 0x423 <= b < 0x426]}")

    results.check("disabled after the bf_clk reset: blocks 426 to 428 give no packet and no count",
                  none_of(0x426, 0x428) and counters("disabled after bf reset", [1, 1, 1]),
                  f"{labelled(log, 'gate', 'disabled after bf reset')}")

    order = {port: [split_frame(f)[1] for f in beamlet_frames(log, port)] for port in range(3)}
    model_order = {port: [f for b, p, f in expected_beamlets(log) if p == port] for port in range(3)}
    results.check("gate: every beamlet frame byte for byte as the model expects",
                  order == model_order and len(expected) == 14,
                  f"frames {[len(order[p]) for p in range(3)]} "
                  f"model {[len(model_order[p]) for p in range(3)]}")


scenario_frames = {}
scenario_requests = {}
scenario_accesses = {}


def run_testbench(sim, directory, log_path, coverage=False):
    if log_path.exists():
        log_path.unlink()
    try:
        run = subprocess.run(
            [sim, f"+scenario={directory / 'scenario.txt'}", f"+frames={directory / 'frames.mem'}",
             f"+index={directory / 'index.mem'}", f"+log={log_path}"]
            + ([f"+verilator+coverage+file+{directory / 'coverage.dat'}"] if coverage else []),
            capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    return run.returncode == 0 and log_path.exists(), (run.stdout + run.stderr)[-2000:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", help="testbench executable")
    parser.add_argument("--checks-only", action="store_true",
                        help="check the logs already in the work directory")
    parser.add_argument("--work", required=True, help="directory for stimulus and logs")
    parser.add_argument("--scenario", action="append", help="scenario to run (default all)")
    parser.add_argument("--coverage", action="store_true", help="one line coverage file per scenario")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    results = Results()
    for name in arguments.scenario or list(SCENARIOS):
        scenario = SCENARIOS[name]()
        scenario_frames[name] = scenario.frames
        scenario_requests[name] = scenario.requests
        scenario_accesses[name] = scenario.accesses
        directory = work / name
        directory.mkdir(exist_ok=True)
        scenario.write(directory)
        log_path = directory / "tb.log"
        if arguments.checks_only:
            ran, output = log_path.exists(), ""
        elif arguments.sim is None:
            parser.error("--sim is needed to run the testbench")
        else:
            ran, output = run_testbench(arguments.sim, directory, log_path, arguments.coverage)
        results.check(f"{name}: simulation ran", ran, output)
        if not log_path.exists():
            continue
        # a simulation that stopped early still has its log checked, so the
        # checks that its events miss fail by name
        log = Log(log_path)
        {"main": check_main, "resets": check_resets, "gate": check_gate}[name](log, results)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
