#!/usr/bin/env python3
"""Station tests at the pins: four-node reference build, scripts, simulation and comparison."""

import argparse
import json
import math
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "ref"))

from noderef import packets  # noqa: E402
from noderef import four_nodes  # noqa: E402
from noderef import test_source  # noqa: E402
from noderef.checksum import append_fcs  # noqa: E402
from noderef.compare import compare, read_frames  # noqa: E402
from noderef.station import NODES, ScenarioError, load_scenario  # noqa: E402

DESIGN_ID = 0x00000
DESIGN_ID_VALUE = 0x59435400
# The node testbench covers digitizer lane skew. Here every lane of a port
# changes in one simulator time slot, which keeps four nodes fast enough.
DIG_SKEW_UI = [0.0] * 10
DIG_PPM = [30.0, -45.0]
RX_PPM = [50.0, -50.0, 20.0]
REPLY_TIMEOUT_US = 200
PING_TIMEOUT_US = 50
BLOCK_US = 6.4
MESH_UI_NS = 1000.0 / 600.0

# Registers of the Node specification, Register map
CLOCK_STICKY = 0x00014
DOMAIN_RESET = 0x00018
DOMAIN_STATE = 0x0001C
BLOCKS_PER_SYNC = 0x01000
NEXT_SYNC_BSN_LOW = 0x01004
NEXT_SYNC_BSN_HIGH = 0x01008
TIMING_STATUS = 0x0100C
DEADLINE = 0x01018
DIG_CONTROL = (0x02004, 0x03004)
LANE_DELAY = (0x02040, 0x03040)
REQUANT_SHIFT = 0x09000
PACKET_ENABLE = (0x0B084, 0x0C084, 0x0D084)
LINK_REGION = 0x05000
LINK_STRIDE = 0x01000
LINK_STATUS = 0x000
LINK_CONTROL = 0x004
LINK_COUNTERS = ["link_downs", "tx_frames", "tx_voids", "tx_no_credit", "rx_frames", "rx_crc_errors",
                 "rx_code_errors", "training_mismatches", "rx_header_errors", "alignment_drops", "tx_skipped"]
OK, IN_RESET = 0, 1
ALL = 0xFFFFFFFF
RESET_SEQUENCE = 0x20000
# link_status: state in 2:0, source aligned in 7, lanes ready in 10
STATE_MASK = 0x7
RUNNING = 3
SOURCE_ALIGNED = 1 << 7
LANES_READY = 1 << 10
# timing_status
TIMING_VALID = 1
TIMING_FROM_PEER = 1 << 2
# clock_sticky: reference lost, PLL0 lock lost
REFERENCE_LOST = 0x3
# Lane delay targets that the host of a node losing its reference sets before
# the loss (port, lane, tap). The lanes of the station have no skew, so a few
# taps leave the sampling point in the eye.
LANE_DELAYS = ((0, 1, 3), (0, 3, 6), (1, 0, 2), (1, 4, 5))
TIMING_LOST = four_nodes.TIMING_LOST


class Test:
    def __init__(self, name, groups, derived=(), scenario=None, plant=None, requests=None):
        self.name = name
        self.requests = requests
        self.scenario = scenario or name
        self.groups = groups
        self.derived = derived
        self.plant = plant


def manifest(path):
    values = {}
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            key, _, value = line.partition(" ")
            values[key] = value.strip()
    return values


# Pins of the mesh and the reference

def pin_settings(four):
    """Delay of every link direction, skew of every pair and reference phase of every node.

    Drawn from the scenario's pin seed, so a run is repeatable. Link delays
    hold several bits in flight, skews stay within a fifth of a unit
    interval, and each node's reference drifts linearly by up to 150 ps,
    even nodes one way and odd nodes the other. grid_ui rounds every delay
    to a multiple of that fraction of a unit interval, which lets edges of
    different pairs fall in one simulator time slot.
    """
    pins = four.pins
    draw = random.Random(pins.get("seed", 7))
    skew = pins.get("lane_skew_ui", 0.2)
    drift = pins.get("ref_drift_ps", 150.0)
    offset = pins.get("ref_offset_ps", 300.0)
    grid = pins.get("grid_ui", 0.0)

    def value(low, high):
        drawn = draw.uniform(low, high)
        return round(drawn / grid) * grid if grid else drawn

    lines = ["pps_on_link_edge"] if pins.get("pps_on_link_edge") else []
    for node in range(NODES):
        rate = (1.0 if node % 2 else -1.0) * drift / pins.get("drift_time_us", 600.0)
        lines.append("ref_phase %d %.1f %.4f %.1f" % (node, draw.uniform(-offset, offset), rate, drift))
    for node in range(NODES):
        for link in range(3):
            lines.append("link_delay %d %d %.4f" % (node, link, value(2.4, 7.2) * MESH_UI_NS))
            for pair in range(4):
                lines.append("lane_skew %d %d %d %.4f" % (node, link, pair, value(-skew, skew) * MESH_UI_NS))
    return lines


# Host requests of the domain reset scenarios

def link_address(link, offset):
    return LINK_REGION + LINK_STRIDE * link + offset


def read(address, status=OK, value=0, mask=0, label=None):
    return {"opcode": packets.OPCODE_READ, "address": address, "data": 0, "status": status,
            "value": value, "mask": mask, "label": label}


def write(address, data, status=OK):
    return {"opcode": packets.OPCODE_WRITE, "address": address, "data": data, "status": status,
            "value": data, "mask": ALL if status == OK else 0, "label": None}


def link_counters(stage, links=range(3), names=LINK_COUNTERS):
    return [read(link_address(link, 0x010 + 4 * LINK_COUNTERS.index(name)), label=(stage, link, name))
            for link in links for name in names]


def link_states(status=OK, value=0, mask=0):
    return [read(link_address(link, LINK_STATUS), status, value, mask) for link in range(3)]


def timing_at_end(four, node):
    """timing_status at the end: valid, and taken from a peer only after a link reset."""
    peer = any(reset["node"] == node and reset["domain"] in TIMING_LOST for reset in four.resets)
    return read(TIMING_STATUS, value=TIMING_VALID | (TIMING_FROM_PEER if peer else 0),
                mask=TIMING_VALID | TIMING_FROM_PEER)


def reset_requests(four, node):
    """(first block, last block, purpose, commands) of the host's requests around a domain reset.

    Every node reads the counters of its three links once all pairs have
    joined and again at the end of the run, which the checks compare. The
    reset node's host holds the domain, reads while it is held, releases it
    with accesses in the same request, and reads again in the next request.
    """
    if not four.resets:
        return []
    running = RUNNING | SOURCE_ALIGNED
    before = 2 * four.per_sync + 4
    after = four.blocks - 4
    out = [(before, before + 3, "link counters before the reset",
            [entry for link in range(3) for entry in
             [read(link_address(link, LINK_STATUS), value=running, mask=STATE_MASK | SOURCE_ALIGNED)]
             + link_counters("before", [link])]),
           (after, after + 2, "link counters after the rejoin",
            [entry for link in range(3) for entry in
             [read(link_address(link, LINK_STATUS), value=running, mask=STATE_MASK | SOURCE_ALIGNED)]
             + link_counters("after", [link])] + [timing_at_end(four, node)])]
    losses = [reset for reset in four.resets if reset["node"] == node and reset["domain"] == "reference"]
    if losses:
        # Lane delays and a clear sticky status before the first loss. After
        # the last rejoin only reads: the settings as the host left them, the
        # taps back at their targets, and the loss in clock_sticky.
        out += [(four.per_sync + 2, four.per_sync + 5, "lane delays before the reference loss",
                 [write(LANE_DELAY[port] + 4 * lane, tap) for port, lane, tap in LANE_DELAYS]
                 + [write(CLOCK_STICKY, 0x3FF), read(CLOCK_STICKY, value=0, mask=REFERENCE_LOST)]),
                (after - 2, after, "host settings after the reference loss, read without a write",
                 [read(CLOCK_STICKY, value=REFERENCE_LOST, mask=REFERENCE_LOST),
                  read(REQUANT_SHIFT, value=four.stations[node].shift, mask=ALL)]
                 + [read(address, value=int(port in four.stations[node].enabled_ports), mask=ALL)
                    for port, address in enumerate(PACKET_ENABLE)]
                 + [read(DIG_CONTROL[port], value=port, mask=ALL) for port in range(2)]
                 + [read(LANE_DELAY[port] + 4 * lane, value=tap | tap << 8, mask=0x17F7F)
                    for port, lane, tap in LANE_DELAYS])]
    for reset in four.resets:
        if reset["node"] != node or reset["domain"] == "reference":
            continue
        bit = 1 << four_nodes.RESET_DOMAINS[reset["domain"]]
        at, until = reset["at"], reset["until"]
        down = dict(value=0, mask=STATE_MASK | LANES_READY)
        if reset["domain"] == "link":
            held = link_states(IN_RESET, 0, ALL) + [read(link_address(link, 0x010), IN_RESET, 0, ALL)
                                                    for link in range(3)]
            out += [
                (at, at, "link into reset",
                 [write(DOMAIN_RESET, bit), read(DOMAIN_STATE, value=bit, mask=bit)] + held
                 + [read(BLOCKS_PER_SYNC, IN_RESET, 0, ALL), read(TIMING_STATUS, IN_RESET, 0, ALL)]),
                (at + 1, at + 1, "link held",
                 [read(DOMAIN_STATE, value=bit, mask=bit)] + held
                 + [write(link_address(0, LINK_CONTROL), 1, IN_RESET)]),
                (until, until, "link released, accesses in the same request",
                 [write(DOMAIN_RESET, 0), read(DOMAIN_STATE, value=0, mask=bit)] + link_states(**down)
                 + [read(link_address(link, 0x010 + 4 * LINK_COUNTERS.index(name)), value=0, mask=ALL)
                    for link in range(3) for name in ("link_downs", "alignment_drops", "tx_frames")]
                 + [read(TIMING_STATUS, value=0, mask=1),
                    read(BLOCKS_PER_SYNC, value=four.per_sync, mask=ALL),
                    read(DEADLINE, value=four.deadline, mask=ALL)]),
                (until, until + 3, "first request after the link release",
                 link_states() + [read(link_address(link, LINK_CONTROL), value=1, mask=ALL) for link in range(3)]
                 + [read(TIMING_STATUS, value=0, mask=1)]),
            ]
        else:
            out += [
                (at, at, "link_io into reset",
                 [write(DOMAIN_RESET, bit), read(DOMAIN_STATE, value=bit, mask=bit)]),
                (at + 1, at + 1, "link_io held",
                 [read(DOMAIN_STATE, value=bit, mask=bit)] + link_states(**down)
                 + link_counters("held", names=["link_downs"]) + [read(TIMING_STATUS, value=1, mask=1)]),
                (until, until, "link_io released, accesses in the same request",
                 [write(DOMAIN_RESET, 0), read(DOMAIN_STATE, value=0, mask=bit)] + link_states(**down)
                 + link_counters("released", names=["link_downs"]) + [read(TIMING_STATUS, value=1, mask=1)]),
                (until, until + 3, "first request after the link_io release",
                 link_states() + link_counters("next", names=["link_downs"])),
            ]
    return [(first, last, purpose, commands, RESET_SEQUENCE + index)
            for index, (first, last, purpose, commands) in enumerate(out)]


# Counters read around the rate window

DIG_REGION = (0x02000, 0x03000)
DIG_COUNTERS = [("frames", 0x008), ("crc_code_errors", 0x00C), ("count_bsn_errors", 0x010),
                ("overflow_port", 0x014), ("deskew_errors", 0x018)]
REORDER_REGION = 0x08000
REORDER_COUNTERS = [("blocks_accepted", 0x004), ("blocks_void", 0x008), ("blocks_late", 0x00C),
                    ("blocks_bad", 0x010), ("version_mismatches", 0x014), ("alignment_drops", 0x018),
                    ("late_commits", 0x01C)]
BEAMFORMER_COUNTERS = [("blocks_formed", 0x09008)] + [("missing_blocks_%d" % source, 0x09020 + 4 * source)
                                                      for source in range(NODES)]
PORT_REGION = (0x0B000, 0x0C000, 0x0D000)
PORT_COUNTERS = [("packets_sent", 0x100), ("packets_dropped", 0x104)]
RATE_SEQUENCE = 0x30000


def rate_requests(four, node):
    """Every counter of the datapath, read once the sources have aligned and again at the end of the window.

    The digitizer, link and reorder counters count at arrival: the
    digitizer and link counters are read two blocks after the second sync,
    where the sources align, and two blocks before the end of the window,
    before the digitizer streams end and scatter sends voids (which the
    reorder buffers count as void blocks and alignment drops when they
    arrive); the reorder counters six blocks after that sync and eight
    before the end.
    The beamformer and port counters count a block when it is formed, a
    deadline after its arrival, so both of their reads come a deadline
    later: the first once the last block from before the alignment has
    been formed, and the second four blocks before the first void block
    after the window is formed. A request holds at most 64 commands, so
    the reorder counters go out in a request of their own, after the
    reply to the first read and before the second, since the host sends
    one request at a time.
    """
    links = [read(link_address(link, 0x010 + 4 * index), label=("link", link, name))
             for link in range(3) for index, name in enumerate(LINK_COUNTERS)]
    digitizer = [read(DIG_REGION[port] + offset, label=("dig", port, name))
                 for port in range(2) for name, offset in DIG_COUNTERS]
    reorder = [read(REORDER_REGION + 0x20 * source + offset, label=("reorder", source, name))
               for source in range(NODES) for name, offset in REORDER_COUNTERS]
    beamformer = [read(address, label=("beamformer", 0, name)) for name, address in BEAMFORMER_COUNTERS]
    ports = [read(PORT_REGION[port] + offset, label=("port", port, name))
             for port in range(3) for name, offset in PORT_COUNTERS]
    out = []
    for stage, arrival in (("before", four.per_sync + 2), ("after", four.blocks - 2)):
        for part, commands, block in (
                ("digitizer and link", digitizer + links, arrival),
                ("reorder", reorder, arrival + (4 if stage == "before" else -6)),
                ("beamformer and port", beamformer + ports,
                 arrival + four.deadline - (2 if stage == "after" else 0))):
            out.append((block, block + 2, "%s counters %s the rate window" % (part, stage),
                        [dict(entry, label=(stage,) + entry["label"]) for entry in commands]))
    return [(first_block, last_block, purpose, commands, RATE_SEQUENCE + index)
            for index, (first_block, last_block, purpose, commands) in enumerate(out)]


# Scripts

def host_script(four, node, reference, run, extra_timed=(), extra_requests=()):
    station = four.stations[node]
    values = manifest(reference / "manifest.txt")
    settings = json.loads((reference / "expected" / "settings.json").read_text())
    sync = int(values["sync_bsn"], 16)
    run_until = int(values["run_until_bsn"], 16)
    header = ["node %d" % node, "sync_bsn %s" % values["sync_bsn"],
              "stream_start_bsn %s" % values["stream_start_bsn"],
              "blocks_per_sync %s" % values["blocks_per_sync"],
              "dig_delay_us %g" % four.dig_delay_us[node]]
    header += ["dig_ppm %d %g" % item for item in enumerate(DIG_PPM)]
    header += ["dig_skew %d %g" % item for item in enumerate(DIG_SKEW_UI)]
    header += ["rx_ppm %d %g" % item for item in enumerate(RX_PPM)]
    header += ["stimulus %s" % (reference / "stimulus")]
    # A receive port without ARP traffic gets no RXC, which saves simulation
    # time; those ports' domains then sit in reset, and no beamlet needs them.
    header += ["rx_quiet %d" % port for port in range(1, 3) if port not in station.settings["arp_ports"]]
    for line in (reference / "stimulus" / "arp_requests.txt").read_text().splitlines():
        if line.strip():
            header.append("arp_request %s" % line.strip())

    ping = packets.request_frame(settings["host"], settings["ports"][0], 0x10000,
                                 [(packets.OPCODE_READ, DESIGN_ID, 0)], 0).hex()
    replies = [{"sequence": 0x10000, "purpose": "node answers",
                "entries": [[packets.OPCODE_READ, 0, DESIGN_ID, DESIGN_ID_VALUE, 0xFFFFFFFF]]}]
    lines = []
    requests = 0
    late = four.configure_at[node] is not None
    if late:
        power = four.power_at[node] if four.power_at[node] is not None else four.configure_at[node] - 1
        lines.append("wait_bsn %016x" % station.at(power + 1))
    lines.append("note power-up")
    if node in four.pins.get("digitizer_idle", []):
        lines += ["dig %d 0" % port for port in range(2)]
    lines.append("request ping 0 0 %d 40 %s" % (PING_TIMEOUT_US, ping))
    timed = []
    for line in (reference / "stimulus" / "requests.txt").read_text().splitlines():
        earliest, latest, frame = line.split()
        requests += 1
        if int(earliest, 16) == 0 and int(latest, 16) == 0:
            lines.append("request reply 0 0 %d 2 %s" % (REPLY_TIMEOUT_US, frame))
        else:
            timed.append((int(earliest, 16), "request reply %s %s %d 2 %s" % (earliest, latest, REPLY_TIMEOUT_US,
                                                                                frame)))
    lines.append("note loaded")
    if not late:
        lines.append("pps")
    if four.reboot is not None and four.reboot["node"] == node:
        last = station.at(four.reboot["at"] - 2)
        if any((earliest - sync) & four_nodes.BSN_MASK > (last - sync) & four_nodes.BSN_MASK
               for earliest, _ in timed):
            raise ScenarioError("node %d has host requests after its reboot" % node)
    for first, last, purpose, commands, sequence in reset_requests(four, node) + list(extra_requests):
        frame = packets.request_frame(settings["host"], settings["ports"][0], sequence,
                                      [(entry["opcode"], entry["address"], entry["data"]) for entry in commands],
                                      sequence & 0xFFFF).hex()
        timed.append((station.at(first), "request reply %016x %016x %d 2 %s" % (
            station.at(first), station.at(last), REPLY_TIMEOUT_US, frame)))
        replies.append({"sequence": sequence, "purpose": purpose,
                        "entries": [[entry["opcode"], entry["status"], entry["address"], entry["value"],
                                     entry["mask"]] for entry in commands]})
        requests += 1
    losses = [reset["at"] for reset in four.resets if reset["node"] == node and reset["domain"] == "reference"]
    if losses:
        header.append("no_writes_from %016x" % station.at(min(losses)))
    for first, last, commands, sequence in extra_timed:
        frame = packets.request_frame(settings["host"], settings["ports"][0], sequence,
                                      [(entry["opcode"], entry["address"], entry["data"]) for entry in commands],
                                      sequence & 0xFFFF).hex()
        timed.append((station.at(first), "request reply %016x %016x %d 2 %s" % (
            station.at(first), station.at(last), REPLY_TIMEOUT_US, frame)))
        requests += 1
    lines.append("arp")
    timed.sort(key=lambda item: (item[0] - sync) & four_nodes.BSN_MASK)
    lines += [text for _, text in timed]
    lines.append("wait_bsn %016x" % run_until)
    (run / ("node%d" % node) / "host.txt").write_text("\n".join(header + lines) + "\n")
    return requests + 1, replies, run_until - int(values["stream_start_bsn"], 16)


def station_script(four, run, limit_us):
    station = four.stations[0]
    header = ["sync_bsn %016x" % station.sync_bsn, "blocks_per_sync %d" % four.per_sync,
              "timeout_us %d" % limit_us]
    if four.reboot is not None:
        header.append("spare %d" % four.reboot["node"])
    header += pin_settings(four)

    events = []
    for node in range(NODES):
        if node in four.absent:
            events.append((-1, "ref %d 0" % node))
        if four.power_at[node] is not None:
            events.append((-1, "ref %d 0" % node))
            events.append((four.power_at[node], "ref %d 1" % node))
    for cut in four.cuts:
        link = four_nodes.link_of(cut["from"], cut["to"])
        events.append((cut["at"], "cut %d %d 1" % (cut["from"], link)))
        events.append((cut["until"], "cut %d %d 0" % (cut["from"], link)))
    for error in four.bit_errors:
        link = four_nodes.link_of(error["from"], error["to"])
        events.append((error["at"], "flip %d %d %d %d" % (error["from"], link, error.get("lane", 0),
                                                          error.get("chars", 40))))
    if four.reboot is not None:
        events.append((four.reboot["at"], "swap %d" % four.reboot["node"]))
    for reset in four.resets:
        if reset["domain"] == "reference":
            events.append((reset["at"], "refloss %d 1" % reset["node"]))
            events.append((reset["until"], "refloss %d 0" % reset["node"]))
    events.sort(key=lambda item: item[0])
    steps = []
    for offset, command in events:
        if offset >= 0:
            steps.append("wait_bsn %016x" % station.at(offset))
            steps.append("note %s at block %d" % (command, offset))
        steps.append(command)
    (run / "station.txt").write_text("\n".join(header + steps) + "\n")


# Checks

def check_file(path):
    """Failures from a testbench check file; a missing or unfinished file is a failure."""
    extra = {}
    if not path.exists():
        return ["%s not written" % path.name], extra
    lines = path.read_text().splitlines()
    failures = [line[5:] for line in lines if line.startswith("fail ")]
    if not lines or not lines[-1].startswith("end "):
        failures.append("%s is unfinished (crash or kill)" % path.name)
    for line in lines:
        words = line.split(" ")
        if words[0] == "slack":
            extra.setdefault("slack", []).append(words[1:])
        elif words[0] == "link":
            extra.setdefault("links", []).append([int(word) for word in words[1:7]] + [float(words[7])])
        elif words[0] == "timing":
            extra.setdefault("timing", []).append((int(words[1]), int(words[2]), float(words[3])))
        elif words[0] == "flips":
            extra["flips"] = int(words[1])
        elif words[0] == "reference":
            extra.setdefault("reference", []).append((int(words[1]), int(words[2]), float(words[3])))
        elif words[0] == "sync":
            extra.setdefault("sync", []).append((int(words[1]), int(words[2]), float(words[3])))
        elif words[0] == "host_writes":
            extra["host_writes"] = (int(words[1]), int(words[2]))
        elif words[0] not in ("pass", "fail", "frames", "end"):
            failures.append("unparsed line in %s: %s" % (path.name, line))
    return failures, extra


def skew_slack(four, extra):
    """Slack of the latest source's blocks at each peer, from the reorder write probe."""
    latest = four.latest_source()
    rows = [row for row in extra.get("slack", []) if int(row[1]) == latest and int(row[0]) != latest]
    if len(rows) != NODES - 1:
        return False, "slack of source %d not recorded at its peers" % latest
    details = []
    ok = True
    for node, source, commits, slack, bsn in rows:
        details.append("node %s: %s commits, least slack %s blocks (block 0x%s)" % (node, commits, slack, bsn))
        ok = ok and int(commits) > 0 and float(slack) > 0.0
    return ok, "source %d delayed %.0f us: %s" % (latest, four.dig_delay_us[latest], "; ".join(details))


def pps_split(four, extra):
    """Sync strobes of the four nodes when the PPS sits on a link_clk edge.

    Every node must number its sync blocks alike, and the first one must
    come a cycle later on some nodes than on others, or the case was missed.
    """
    cycle = 1000.0 / 75.0
    times = {}
    for unit, bsn, when in extra.get("sync", []):
        # sync strobes of the free count before the load carry no BSN of the station
        if unit < NODES and bsn >= four.stations[0].sync_bsn:
            times.setdefault(bsn, {})[unit] = when
    if not times:
        return False, "pps split: no sync strobe logged"
    complete = [bsn for bsn in sorted(times) if len(times[bsn]) == NODES]
    partial = [bsn for bsn in sorted(times) if len(times[bsn]) != NODES]
    if not complete or partial:
        return False, "pps split: sync BSNs not on every node: %s" % partial
    spreads = [(max(times[bsn].values()) - min(times[bsn].values())) / cycle for bsn in complete]
    first = times[complete[0]]
    late = [node for node in range(NODES) if first[node] - min(first.values()) > cycle / 2]
    detail = ("pps split: %d sync blocks numbered alike on all nodes, first taken a cycle later on nodes %s, "
              "spread %.2f to %.2f link_clk cycles" % (len(complete), late, min(spreads), max(spreads)))
    return bool(late) and len(late) < NODES and max(spreads) < 1.5, detail


def joined_block(four, window, observed, beyond=False, floor=None):
    """Block at which the window's source is first present again at the node, or the block after the
    window if it never was. Skipped blocks before it (a void, a version mismatch) hide the rejoin, which
    is then taken at the first sync block among them. With beyond, the search goes on past the window
    to the end of the run, and floor is the earliest block to which a hidden rejoin may move back."""
    source = window["source"]
    first = (window["first"] - four.stations[0].sync_bsn) & four_nodes.BSN_MASK
    last = (window["last"] - four.stations[0].sync_bsn) & four_nodes.BSN_MASK
    skip = set(window.get("skip", []))
    end = four.blocks - 1 if beyond else last
    joined = end + 1
    for offset in range(first, end + 1):
        bsn = four.stations[0].at(offset)
        if bsn in observed and bsn not in skip and not observed[bsn] >> source & 1:
            joined = offset
            break
    earliest = first if floor is None else max(first, floor)
    if four.stations[0].at(joined - 1) in skip:
        while joined > earliest and four.stations[0].at(joined - 1) in skip:
            joined -= 1
        joined = four_nodes.first_sync_at_or_after(joined, four.per_sync)
    return first, last, joined


def rejoin_windows(four, run):
    """(node, window) of every rejoin window of a peer's source."""
    out = []
    for node in range(NODES):
        path = run / ("node%d" % node) / "expected" / "windows.json"
        if not path.exists():
            continue
        out += [(node, window) for window in json.loads(path.read_text())
                if window["kind"] == "rejoin" and window["source"] != node]
    return out


def rejoin_after_running(four, run, extra, observed, shift=0, reasons=()):
    """Each rejoin at the first sync block at or after the local BSN at which the sender's link runs.

    The link log gives the time at which the sending end of each link last
    entered running, and the transmitter starts with the first sync block
    whose BSN is at or above the local BSN at that moment. A link that
    enters running within a twentieth of a block of a block boundary may
    count either block. Returns (ok, text) per window.
    """
    origin = first_pps(run)
    links = extra.get("links", [])
    results = []
    for node, window in rejoin_windows(four, run):
        source = window["source"]
        first, last, joined = joined_block(four, window, observed[node])
        name = "node %d source %d rejoin in blocks %d to %d" % (node, source, first, last)
        if origin is None:
            results.append((False, "%s: no PPS time in the log" % name))
            continue
        units = [source] + ([NODES] if four.reboot is not None and four.reboot["node"] == source else [])
        link = four_nodes.link_of(source, node)
        limit = origin + (joined + 1) * BLOCK_US
        running = [time_us for unit, number, time_us in _running_starts(links)
                   if unit in units and number == link and time_us <= limit]
        if not running:
            results.append((False, "%s: joined at block %d, but the link from node %d never ran before it"
                            % (name, joined, source)))
            continue
        run_block = (running[-1] - origin) / BLOCK_US
        earliest = -(-int(math.floor(run_block - 0.05)) // four.per_sync) * four.per_sync
        latest = -(-int(math.floor(run_block + 0.05)) // four.per_sync) * four.per_sync
        if any(reason in window["reason"] for reason in reasons):
            earliest += shift
            latest += shift
        ok = earliest <= joined <= latest
        results.append((ok, "%s: link ran from block %.1f, joined at block %d (allowed %d to %d)"
                        % (name, run_block, joined, earliest, latest)))
    return results


def _clock_seen_rises(links):
    """(unit, link, time) of every rise of the receiver's clock-seen flag, from the link log."""
    seen = {}
    rises = []
    for unit, link, _, clock, _, _, time_us in links:
        if clock and not seen.get((unit, link)):
            rises.append((unit, link, time_us))
        seen[(unit, link)] = clock
    return rises


# Training bounds that the planted check puts in place of the specification's.
# It also takes a peer's message as held after 20 blocks and leaves out the
# step from the PPS that gives the timing to running.
TIGHT_TRAINING = {four_nodes.CLEAN_TRAINING_BLOCKS: 20, four_nodes.SPOILT_TRAINING_BLOCKS: 30}
TIGHT_MESSAGE = 20


def rejoin_bounds(four, run, extra, observed, tight=False, late=False):
    """Each rejoin no later than the bound derived from the training time and the sync interval.

    The lanes of the pair count as clean from the last time either end's
    receiver saw the clock lane again before the rejoin, which the link log
    records. That follows the end of the fault by the 256 character times
    of clock that a receiver waits for in down, so the bound is at most 0.67
    block looser than one taken from the fault itself. The bound must also
    be no later than the model's, which takes the end of the fault from the
    scenario. With tight, the training bounds are those of
    TIGHT_TRAINING, and with late, the source is taken as missing up to the
    bound itself. Returns (ok, text) per window.
    """
    origin = first_pps(run)
    rises = _clock_seen_rises(extra.get("links", []))
    results = []
    for node, window in rejoin_windows(four, run):
        bound = window.get("bound")
        if bound is None:
            continue
        source = window["source"]
        name = "node %d source %d rejoin after the %s" % (node, source, bound["fault"].replace("_", " "))
        if origin is None:
            results.append((False, "%s: no PPS time in the log" % name))
            continue
        seen = observed[node]
        first, last, joined = joined_block(four, window, seen, beyond=True)
        ends = [(source, four_nodes.link_of(source, node)), (node, four_nodes.link_of(node, source))]
        if four.reboot is not None and four.reboot["node"] == source:
            ends.append((NODES, four_nodes.link_of(source, node)))
        limit = origin + (joined + 1) * BLOCK_US
        times = [time_us for unit, link, time_us in rises if (unit, link) in ends and time_us <= limit]
        if not times:
            results.append((False, "%s: no receiver of the pair saw the clock lane before block %d" % (name, joined)))
            continue
        clean = (times[-1] - origin) / BLOCK_US
        training = TIGHT_TRAINING[bound["training"]] if tight else bound["training"]
        timing = bound["timing"]
        if bound.get("host_only"):
            running = max(clean + training, timing + (0 if tight else four_nodes.AFTER_PPS_BLOCKS))
            derived = four_nodes.first_sync_at_or_after(math.floor(running), four.per_sync)
        elif tight:
            derived = four_nodes.rejoin_bound(clean, four.per_sync, training, timing, TIGHT_MESSAGE, 0)
        else:
            derived = four_nodes.rejoin_bound(clean, four.per_sync, training, timing)
        if late:
            seen = dict(seen)
            for offset in range(first, min(derived, four.blocks - 1) + 1):
                bsn = four.stations[0].at(offset)
                if bsn in seen:
                    seen[bsn] |= 1 << source
            first, last, joined = joined_block(four, window, seen, beyond=True, floor=derived + 1)
        problems = []
        if joined > derived:
            problems.append("later than the bound")
        if derived > bound["sync"]:
            problems.append("the bound lies beyond the model's, block %d" % bound["sync"])
        if late and derived >= four.blocks:
            problems.append("no rejoin, bound after the run")
        results.append((not problems, "%s: lanes clean at block %.2f, joined at block %s, bound %d%s" % (
            name, clean, joined if joined < four.blocks else "none", derived,
            "; " + ", ".join(problems) if problems else "")))
    return results


def _running_starts(links):
    """(unit, link, time) of every entry into the running state, from the link log."""
    state = {}
    starts = []
    for unit, link, value, _, _, _, time_us in links:
        if value == 3 and state.get((unit, link)) != 3:
            starts.append((unit, link, time_us))
        state[(unit, link)] = value
    return starts


def first_pps(run):
    log = (run / "sim.log").read_text() if (run / "sim.log").exists() else ""
    origin = None
    for line in log.splitlines():
        if line.startswith("tb: first PPS at "):
            origin = float(line.split()[4])
    return origin


def captured_replies(node_run):
    """Entries of every register reply captured on port 0, by sequence."""
    replies = {}
    path = node_run / "capture" / "port0.hex"
    if not path.exists():
        return replies
    for frame in read_frames(str(path)):
        try:
            fields = packets.parse_udp(frame)
            if fields["src_port"] != packets.REGISTER_UDP_PORT:
                continue
            fields = packets.parse_reply(frame)
        except packets.FrameError:
            continue
        replies[fields["sequence"]] = fields["entries"]
    return replies


ERROR_COUNTERS = ["link_downs", "tx_no_credit", "rx_crc_errors", "rx_code_errors", "training_mismatches",
                  "rx_header_errors", "alignment_drops"]


def counter_checks(four, reset, values, downs=1):
    """Link counters before the first fault and after the last rejoin.

    downs is the link_downs and alignment_drops of each affected link per
    fault, so a node that loses its reference twice counts two.
    """
    losses = len([other for other in four.resets if other["node"] == reset["node"]])
    return _counter_checks(four, reset, values, downs * losses, losses)


def _counter_checks(four, reset, values, downs, drops):
    """Link counters before the reset and after the rejoin, as the register map and link states give them.

    Links between two other nodes count no error at all. A link of the reset
    node, and the peer's end of it, go down once and drop the source's
    alignment once, and no training message disagrees. After a link reset
    the reset node's counters start again from zero and count nothing until
    the end of the run.
    """
    node_reset = reset["node"]
    problems = []
    seen = []
    for node in range(NODES):
        for link in range(3):
            peer = (node + link + 1) % NODES
            name = "node %d link %d" % (node, link)

            def value(stage, counter):
                return values.get((node, stage, link, counter))

            expected = {}
            if reset["domain"] in TIMING_LOST and node == node_reset:
                for counter in ("link_downs", "alignment_drops", "training_mismatches", "rx_header_errors"):
                    expected[counter] = ("after", 0)
            elif node_reset in (node, peer):
                expected = {"link_downs": ("delta", downs), "alignment_drops": ("delta", drops),
                            "training_mismatches": ("delta", 0), "rx_header_errors": ("delta", 0)}
            else:
                expected = {counter: ("delta", 0) for counter in ERROR_COUNTERS}
            if reset["domain"] == "link_io" and node == node_reset:
                for stage in ("held", "released", "next"):
                    expected[(stage, "link_downs")] = ("delta", downs)
            changes = []
            for key, (kind, want) in expected.items():
                stage, counter = key if isinstance(key, tuple) else ("after", key)
                got = value(stage, counter)
                base = value("before", counter)
                if got is None or (kind == "delta" and base is None):
                    problems.append("%s %s %s not read" % (name, stage, counter))
                    continue
                result = got if kind == "after" else (got - base) & ALL
                if result != want:
                    problems.append("%s %s%s %s, expected %s" % (name, counter, "" if stage == "after" else
                                    " (%s)" % stage, ("%d" if kind == "after" else "%+d") % result, want))
                elif stage == "after" and node_reset in (node, peer):
                    changes.append("%s %s" % (counter, ("%d" if kind == "after" else "%+d") % result))
            if node_reset in (node, peer):
                for counter in ("rx_crc_errors", "rx_code_errors"):
                    got, base = value("after", counter), value("before", counter)
                    if reset["domain"] in TIMING_LOST and node == node_reset and got is not None:
                        changes.append("%s %d" % (counter, got))
                    elif got is not None and base is not None:
                        changes.append("%s %+d" % (counter, (got - base) & ALL))
                seen.append("%s: %s" % (name, ", ".join(changes)))
    text = "link counters around the %s" % four_nodes.reset_reason(reset)
    return [(not problems, "%s: %s" % (text, "; ".join(problems) if problems else "; ".join(seen)))]


def timing_checks(four, reset, run, extra, origin, observed, flags, shift=0):
    figures = {}
    results = _timing_checks(four, reset, run, extra, origin, observed, flags, shift, figures)
    if reset["domain"] == "reference" and shift == 0:
        results.append((True, "figures of the %s at block %d: %s" % (
            four_nodes.reset_reason(reset), reset["at"],
            ", ".join("%s %s" % item for item in figures.items()) or "none")))
    return results


def reference_figures(four, reset, extra, origin, figures):
    """How long the reference of the node was held, from the testbench's own log of the pin."""
    node = reset["node"]
    edges = [(value, time_us) for unit, value, time_us in extra.get("reference", []) if unit == node]
    stops = [time_us for value, time_us in edges if value == 0 and
             reset["at"] <= (time_us - origin) / BLOCK_US < reset["at"] + 1]
    starts = [time_us for value, time_us in edges if value == 1 and
              reset["until"] <= (time_us - origin) / BLOCK_US < reset["until"] + 1]
    if len(stops) != 1 or len(starts) != 1:
        return ["reference of node %d: stop and start not logged in blocks %d and %d" % (
            node, reset["at"], reset["until"])]
    figures["reference held (us)"] = "%.1f" % (starts[0] - stops[0])
    return []


def _timing_checks(four, reset, run, extra, origin, observed, flags, shift, figures):
    """Timing of every node around the reset, and where the reset node reads again.

    A link_io reset leaves every node's timing alone. A link reset clears the
    reset node's timing in the block of the reset, and a peer's training
    message gives it back at a PPS, at sync S. The node then reads from block
    S - D on, every block with the sync flag of the station's numbering, and
    its own digitizer source is aligned again at its first sync frame, which
    is S.
    """
    results = []
    if origin is None:
        return [(False, "timing of the %s: no PPS time in the log" % four_nodes.reset_reason(reset))]
    node_reset = reset["node"]
    following = [other["at"] for other in four.resets if other["node"] == node_reset and other["at"] > reset["at"]]
    for node in range(NODES):
        events = [(value, time_us) for unit, value, time_us in extra.get("timing", [])
                  if unit == node and time_us > origin]
        changes = [(value, (time_us - origin) / BLOCK_US) for value, time_us in events[1:]]
        name = "node %d timing" % node
        if not events or events[0][0] != 1:
            results.append((False, "%s: not valid from the first PPS" % name))
            continue
        if node == node_reset and reset["domain"] in TIMING_LOST:
            # changes that belong to this fault of the node
            changes = [change for change in changes if change[1] >= reset["at"] - 1
                       and (not following or change[1] < min(following) - 1)]
        if not (reset["domain"] in TIMING_LOST and node == node_reset):
            results.append((not changes, "%s: %s" % (name, "valid throughout" if not changes else
                                                     "changes at blocks %s" % ", ".join(
                                                         "%.2f" % block for _, block in changes))))
            continue
        if len(changes) != 2 or changes[0][0] != 0 or changes[1][0] != 1:
            results.append((False, "%s: expected one loss and one return, saw %s" % (
                name, ", ".join("%d at block %.2f" % change for change in changes) or "none")))
            continue
        lost, back = changes[0][1] + shift, changes[1][1] + shift
        sync = int(round(back))
        problems = []
        if not reset["at"] <= lost < reset["at"] + 1:
            problems.append("lost in block %.2f, not in block %d" % (lost, reset["at"]))
        if abs(back - sync) > 0.05 or sync % four.per_sync:
            problems.append("back at block %.2f, not at a PPS" % back)
        windows = json.loads((run / ("node%d" % node) / "expected" / "windows.json").read_text())
        first_read = four.stations[0].at(reset["at"] - four.deadline + 1)
        resume = [window for window in windows if window["kind"] == "resume" and window["first"] == first_read]
        start = four_nodes.resume_start(resume[0], observed[node]) if resume else None
        if start is None:
            problems.append("no block read again")
        else:
            offset = (start - four.stations[0].sync_bsn) & four_nodes.BSN_MASK
            if offset + four.deadline != sync:
                problems.append("read again from block %d, not from %d" % (offset, sync - four.deadline))
        wrong = []
        local = None
        # up to the blocks that a following loss of the node leaves open
        scan_end = min(following) - four.deadline - four.windows["reference_cut"] if following else four.blocks
        for offset in range(sync, scan_end):
            bsn = four.stations[0].at(offset)
            if bsn not in observed[node]:
                continue
            if flags[node].get(bsn) != int(four.is_sync(bsn)):
                wrong.append(str(offset))
            if local is None and not observed[node][bsn] >> node & 1:
                local = offset
        if wrong:
            problems.append("sync flag wrong in blocks %s" % ", ".join(wrong[:8]))
        early = [offset for offset in range(sync - four.deadline, sync)
                 if four.stations[0].at(offset) in observed[node]
                 and flags[node].get(four.stations[0].at(offset)) != int(four.is_sync(four.stations[0].at(offset)))]
        if early:
            problems.append("sync flag wrong in blocks %s read before the sync" % ", ".join(map(str, early[:8])))
        if local != sync:
            problems.append("own digitizer source back at block %s, not at %d" % (local, sync))
        if reset["domain"] == "reference":
            problems += reference_figures(four, reset, extra, origin, figures)
            figures["timing back at the PPS of block"] = sync
            figures["reads resumed from block"] = "%d" % (sync - four.deadline) if start is not None else "none"
            end = min(following) if following else four.blocks
            for peer in range(NODES):
                if peer == node:
                    continue
                missing = first_flagged_run(four, observed[peer], node, reset["at"] - 4, end)
                figures["node %d flags source %d in blocks" % (peer, node)] = (
                    "%d to %d" % (missing[0], missing[-1]) if missing else "none")
                if missing:
                    figures["node %d takes source %d again from block" % (peer, node)] = missing[-1] + 1
        results.append((not problems, "%s: lost at block %.2f, back at block %.2f from a peer's training message, "
                        "beamlets read again from block %d (sync flag unlike the station's before the sync in blocks %s), "
                        "own source back at block %s%s" % (
                            name, lost, back, sync - four.deadline, ", ".join(str(item) for item in early) or "none",
                            local, "; " + "; ".join(problems) if problems else "")))
    return results


def first_flagged_run(four, observed, source, first, end):
    """Captured blocks from first on in which source is flagged missing, up to the first captured block
    that has it present again."""
    run = []
    for offset in range(first, end):
        bsn = four.stations[0].at(offset)
        if bsn not in observed:
            continue
        if observed[bsn] >> source & 1:
            run.append(offset)
        elif run:
            break
    return run


def flagged_spans(four, reset, observed):
    """Blocks of each pair of the reset node in which the captured beamlets flag the other missing."""
    notes = []
    node_reset = reset["node"]
    following = [other["at"] for other in four.resets if other["node"] == node_reset and other["at"] > reset["at"]]
    end = min(following) if following else four.blocks
    for node in range(NODES):
        for source in range(NODES):
            if node_reset not in (node, source) or (node == source and reset["domain"] not in TIMING_LOST):
                continue
            missing = first_flagged_run(four, observed[node], source, reset["at"] - 4, end)
            text = "%d to %d" % (missing[0], missing[-1]) if missing else "none"
            notes.append("node %d source %d: flagged missing in captured blocks %s" % (node, source, text))
    return notes


def counter_values(four, run):
    """Counter values read by the hosts' reset requests, by (node, stage, link, counter)."""
    values = {}
    for node in range(NODES):
        replies = captured_replies(run / ("node%d" % node))
        for _, _, _, commands, sequence in reset_requests(four, node):
            entries = replies.get(sequence)
            if entries is None or len(entries) != len(commands):
                continue
            for command, entry in zip(commands, entries):
                if command["label"] is not None and entry[1] == OK:
                    values[(node,) + command["label"]] = entry[3]
    return values


def reset_checks(four, run, extra, observed, flags):
    if not four.resets:
        return [], []
    values = counter_values(four, run)
    results = []
    notes = []
    origin = first_pps(run)
    counted = set()
    for reset in four.resets:
        if reset["node"] not in counted:
            results += counter_checks(four, reset, values)
            counted.add(reset["node"])
        results += timing_checks(four, reset, run, extra, origin, observed, flags)
        notes += flagged_spans(four, reset, observed)
    return results, notes


def host_writes(node, extra):
    """The host of a node that loses its reference writes before the loss and never after it."""
    if "host_writes" not in extra:
        return False, "node %d: host writes not counted by the testbench" % node
    total, after = extra["host_writes"]
    return total > 0 and after == 0, "node %d host: %d writes sent, %d of them after the reference loss" % (
        node, total, after)


# Station test source, from the interface's formula rather than the model's code

def _signed_byte(value):
    return value - 256 if value & 0x80 else value


def specified_sample(node, node_input, subband, bsn):
    """(real, imaginary) of the pseudo-random sample of node input j = 6p + i, subband s and BSN b."""
    folded = (bsn & 0xFFFF) ^ ((bsn >> 16) & 0xFFFF)
    key = node * 2048 + node_input * 128 + subband
    z = (folded ^ (key << 3)) & 0xFFFF
    z ^= (z << 7) & 0xFFFF
    z ^= z >> 9
    z ^= (z << 8) & 0xFFFF
    return _signed_byte(z & 0xFF), _signed_byte(z >> 8)


def scenario_source(config, node, port, offset):
    """Source name and constants that the scenario selects for a port at block offset."""
    chosen = ("digitizer", None)
    for item in sorted(config.get("test_source", []), key=lambda entry: entry["at"]):
        if item["at"] <= offset and node in item.get("nodes", range(NODES)) and port in item.get("ports", (0, 1)):
            chosen = (item["source"], item.get("constants"))
    return chosen


def test_source_samples(four, config):
    """Every sample that the model puts into a test block, against the formula and the scenario's constants.

    Input i of port p carries antenna 3p + i // 2 in polarization i mod 2,
    as in the digitizer frame, so the node input is j = 6p + i.
    """
    station = four.stations[0]
    checked = 0
    wrong = []
    for node in range(NODES):
        halves = station.port_halves(node)
        for port in range(2):
            for offset, half in enumerate(halves[port]):
                if half != "test":
                    continue
                bsn = station.at(offset)
                name, constants = scenario_source(config, node, port, offset)
                for subband in range(128):
                    for polarization in range(2):
                        got = station.antenna_samples(node, bsn, subband, polarization)
                        for antenna in range(3 * port, 3 * port + 3):
                            i = 2 * (antenna % 3) + polarization
                            if name == "pseudo_random":
                                want = specified_sample(node, 6 * port + i, subband, bsn)
                            else:
                                want = tuple(constants[i])
                            checked += 1
                            if tuple(got[antenna]) != want and len(wrong) < 4:
                                wrong.append("node %d input %d subband %d block %d: model %s, formula %s" % (
                                    node, 6 * port + i, subband, offset, tuple(got[antenna]), want))
                            elif tuple(got[antenna]) != want:
                                wrong.append(None)
    return checked, wrong


def test_source_checks(four, observed):
    """The model's test samples against the formula, and on a lone node every captured block with the
    node's own source present and the absent nodes flagged missing."""
    if not four.config.get("test_source"):
        return []
    checked, wrong = test_source_samples(four, four.config)
    results = [(checked > 0 and not wrong, "test source samples of the model against the formula: %d checked, "
                "%d differ%s" % (checked, len(wrong), "; " + "; ".join(text for text in wrong if text)
                                 if wrong else ""))]
    if four.absent:
        flagged = sum(1 << node for node in four.absent)
        for node in present_nodes(four):
            masks = sorted(set(observed[node].values()))
            ok = bool(observed[node]) and masks == [flagged]
            results.append((ok, "node %d alone: %d beamlets captured, missing masks %s, expected 0x%x" % (
                node, len(observed[node]), ", ".join("0x%x" % mask for mask in masks) or "none", flagged)))
    return results


def flips_done(four, extra):
    wanted = len(four.bit_errors)
    return extra.get("flips") == wanted, "mesh bit errors injected: %s of %d" % (extra.get("flips"), wanted)


PLANTED_WRITE = 0x20100


def plant_host_write(four):
    """A host that loads the timing of its node after the reference loss, which the testbench must catch.

    The load goes out 8 blocks after the reference returns, once bus_clk runs
    again, and the run stops 4 blocks later, because only the host's own
    check matters here.
    """
    loss = next(reset for reset in four.resets if reset["domain"] == "reference")
    node = loss["node"]
    sync = four.stations[node].at(four_nodes.first_sync_at_or_after(loss["until"] + 2 * four.per_sync,
                                                                     four.per_sync))
    commands = [write(address, value) for address, value in
                ((NEXT_SYNC_BSN_LOW, sync & 0xFFFFFFFF), (NEXT_SYNC_BSN_HIGH, sync >> 32))]
    request = (loss["until"] + 8, loss["until"] + 9, commands, PLANTED_WRITE)

    def judge(run, problems):
        failures, extra = check_file(run / ("node%d" % node) / "capture" / "tb_checks.txt")
        caught = [text for text in failures if text.startswith("no host write after the reference loss")]
        sent = extra.get("host_writes", (0, 0))[1]
        detail = "node %d host loads the timing in block %d: %d writes after the loss, testbench check %s" % (
            node, loss["until"] + 8, sent, "fails: " + caught[0] if caught else "does not fail")
        if caught and sent == 2:
            return [], [detail]
        return ["the planted host write is not caught: %s" % detail] + problems[:3], []

    return {"requests": {node: [request]}, "limit_us": int(300 + (loss["until"] + 12) * BLOCK_US),
            "judge": judge}


TESTS = [
    Test("station_reboot", ("long",)),
    Test("station_cut", ("long",)),
    Test("station_out_of_step", ("long",)),
    Test("station_skew", ("long",), derived=[skew_slack]),
    Test("station_normal", ("long",)),
    Test("station_pps_edge", ("long",), derived=[pps_split]),
    Test("station_rates", ("rates",), requests=rate_requests),
    Test("station_errors", ("ci", "long"), derived=[flips_done]),
    Test("station_reset_link_io", ("long",)),
    Test("station_reset_link", ("long",)),
    Test("station_reference_loss", ("long",)),
    Test("station_reference_loss_twice", ("long",)),
    Test("station_planted_reference_write", ("long",), scenario="station_reference_loss", plant=plant_host_write),
    Test("station_test_source", ("long",)),
    Test("station_test_source_switch", ("long",)),
    Test("station_test_source_lone", ("ci", "long")),
]
PLANTED_ON = "station_errors"


def simulate(sim, run, wall_limit):
    try:
        with open(run / "sim.log", "w") as log:
            result = subprocess.run([str(sim), "+run=%s" % run], cwd=run, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=wall_limit)
    except subprocess.TimeoutExpired:
        return ["simulator killed after %d s" % wall_limit]
    return ["simulator exit %d" % result.returncode] if result.returncode != 0 else []


def run_test(test, sim, build, wall_limit, checks_only=False, scripts_only=False):
    start = time.monotonic()
    run = build / "runs" / test.name
    problems = []
    notes = []
    if checks_only:
        # the capture of the last run stays, everything the model writes is new
        shutil.rmtree(run / "reference", ignore_errors=True)
        for node in range(NODES):
            shutil.rmtree(run / ("node%d" % node) / "expected", ignore_errors=True)
        notes.append("checks only, on the capture of the last run")
    else:
        shutil.rmtree(run, ignore_errors=True)
    run.mkdir(parents=True, exist_ok=True)

    # reference model of the four nodes
    reference = run / "reference"
    try:
        four = four_nodes.FourNodes(load_scenario(str(CASES / ("%s.json" % test.scenario))))
        four_nodes.write_station(four, str(reference))
    except (OSError, ValueError, KeyError) as error:
        return test.name, ["reference build failed: %s" % error], notes, time.monotonic() - start

    # scripts, and the expected replies of the testbench's own requests
    longest = 0
    requests = 0
    planted = test.plant(four) if test.plant else {}
    for node in present_nodes(four):
        node_run = run / ("node%d" % node)
        (node_run / "capture").mkdir(parents=True, exist_ok=True)
        count, replies, blocks = host_script(four, node, reference / ("node%d" % node), run,
                                             planted.get("requests", {}).get(node, ()),
                                             test.requests(four, node) if test.requests else ())
        requests = max(requests, count)
        longest = max(longest, blocks)
        expected = node_run / "expected"
        shutil.copytree(reference / ("node%d" % node) / "expected", expected)
        lines = [json.loads(text) for text in (expected / "replies.jsonl").read_text().splitlines() if text.strip()]
        (expected / "replies.jsonl").write_text("".join(json.dumps(reply) + "\n" for reply in lines + replies))
    limit_us = planted.get("limit_us", 3000 + longest * BLOCK_US + requests * 200)
    station_script(four, run, limit_us)
    if scripts_only:
        notes.append("reference and scripts only, %d requests at most per node, not simulated" % requests)
        return test.name, problems, notes, time.monotonic() - start

    # simulation
    if not checks_only:
        if not Path(sim).exists():
            return test.name, ["simulator %s not built" % sim], notes, time.monotonic() - start
        problems += simulate(sim, run, wall_limit)
    if test.plant:
        return (test.name,) + planted["judge"](run, problems) + (time.monotonic() - start,)
    failures, extra = check_file(run / "station_checks.txt")
    problems += ["station testbench: %s" % text for text in failures]

    # every node: testbench checks, packets and windows
    observed_by_node = {node: {} for node in range(NODES)}
    flags_by_node = {node: {} for node in range(NODES)}
    for node in present_nodes(four):
        node_run = run / ("node%d" % node)
        failures, node_extra = check_file(node_run / "capture" / "tb_checks.txt")
        problems += ["node %d testbench: %s" % (node, text) for text in failures]
        if any(reset["node"] == node and reset["domain"] == "reference" for reset in four.resets):
            ok, detail = host_writes(node, node_extra)
            (notes if ok else problems).append(detail)
        passed, failed, lines, observed = compare_node(node_run, flags_by_node[node])
        observed_by_node[node] = observed
        (node_run / "compare.txt").write_text("\n".join(lines) + "\n")
        if failed or not passed:
            problems.append("node %d comparer: %d passed, %d failed" % (node, passed, failed))
            problems += ["  %s" % line for line in lines if line.startswith("FAIL")][:6]
        notes += ["node %d %s" % (node, line) for line in lines if line.startswith(("beamlets:", "optional"))]
        for ok, name, detail in four_nodes.check_windows(str(node_run / "expected"), observed):
            if not ok:
                problems.append("node %d %s: %s" % (node, name, detail))
            elif any(kind in name for kind in ("window single", "window loss", "window resume")):
                notes.append("node %d %s: %s" % (node, name, detail))


    for ok, detail in rejoin_after_running(four, run, extra, observed_by_node) + \
            rejoin_bounds(four, run, extra, observed_by_node):
        if ok:
            notes.append(detail)
        else:
            problems.append(detail)

    for ok, detail in test_source_checks(four, observed_by_node):
        (notes if ok else problems).append(detail)

    results, reset_notes = reset_checks(four, run, extra, observed_by_node, flags_by_node)
    notes += reset_notes
    for ok, detail in results:
        if ok:
            notes.append(detail)
        else:
            problems.append(detail)

    for rule in test.derived:
        ok, detail = rule(four, extra)
        notes.append(detail)
        if not ok:
            problems.append(detail)
    return test.name, problems, notes, time.monotonic() - start


def present_nodes(four):
    """Nodes with a bench: an absent node has no host, no capture and no expected files."""
    return [node for node in range(NODES) if node not in four.absent]


def compare_node(node_run, flags=None):
    try:
        report = compare(str(node_run / "expected"), str(node_run / "capture"))
    except (OSError, ValueError, KeyError, IndexError) as error:
        return 0, 1, ["FAIL cannot compare: %s" % error], {}
    if flags is not None:
        flags.update(report.flags)
    return report.passed, report.failed, report.lines, report.observed


def planted(build):
    """Corrupt one expected beamlet of node 0 that the clean run matched; the comparer must fail once more."""
    start = time.monotonic()
    name = "station_planted_%s" % PLANTED_ON
    node_run = build / "runs" / PLANTED_ON / "node0"
    clean_passed, clean_failed, _, _ = compare_node(node_run)
    if clean_passed == 0:
        return name, ["no clean comparison of %s to plant into" % PLANTED_ON], [], time.monotonic() - start
    entries = [line.split() for line in (node_run / "expected" / "beamlets.txt").read_text().splitlines()
               if line.strip()]
    for position in (len(entries) // 2, len(entries) // 3, 2 * len(entries) // 3, len(entries) - 1):
        bsn, port = entries[position][0], int(entries[position][1])
        planted_dir = build / "runs" / name
        shutil.rmtree(planted_dir, ignore_errors=True)
        shutil.copytree(node_run / "expected", planted_dir / "expected")
        shutil.copytree(node_run / "capture", planted_dir / "capture")
        port_file = planted_dir / "expected" / ("port%d.hex" % port)
        frames = port_file.read_text().split("\n")
        index = sum(1 for entry in entries[:position] if int(entry[1]) == port)
        body = bytearray(bytes.fromhex(frames[index])[:-4])
        body[100] ^= 0x01
        frames[index] = append_fcs(bytes(body)).hex()
        port_file.write_text("\n".join(frames))
        (planted_dir / "expected" / "alternatives.txt").write_text(
            "".join(line + "\n" for line in (node_run / "expected" / "alternatives.txt").read_text().splitlines()
                    if line.split()[0] != bsn))
        passed, failed, _, _ = compare_node(planted_dir)
        detail = "node 0 beamlet %s payload byte %d flipped in the expected file: %d failed before, %d after" % (
            bsn, 100 - packets.BEAMLET_HEADER_BYTES, clean_failed, failed)
        if failed == clean_failed + 1:
            return name, [], [detail], time.monotonic() - start
        if failed != clean_failed:
            return name, ["%s, and not only that beamlet" % detail], [], time.monotonic() - start
    return name, ["no beamlet of the clean run matched, so none could be planted"], [], time.monotonic() - start


def planted_resets(build, selected):
    """Each reset run checked again with a model that expects the rejoin, or the return of the timing,
    one interval earlier, and with one that expects no link to go down. Every rejoin window of the reset
    node's pairs, the timing check of a link reset and the counter check must then fail, while the clean
    checks pass."""
    out = []
    for test in selected:
        start = time.monotonic()
        run = build / "runs" / test.name
        name = "station_planted_%s" % test.name
        try:
            four = four_nodes.FourNodes(load_scenario(str(CASES / ("%s.json" % test.scenario))))
        except (OSError, ValueError, KeyError) as error:
            out.append((name, ["reference build failed: %s" % error], [], time.monotonic() - start))
            continue
        if not four.resets:
            continue
        _, extra = check_file(run / "station_checks.txt")
        observed, flags = {}, {}
        for node in range(NODES):
            flags[node] = {}
            observed[node] = compare_node(run / ("node%d" % node), flags[node])[3]
        origin = first_pps(run)
        problems = []
        notes = []
        values = counter_values(four, run)
        for reset in four.resets:
            clean = all(ok for ok, _ in counter_checks(four, reset, values))
            planted = all(ok for ok, _ in counter_checks(four, reset, values, downs=0))
            notes.append("link counters of the %s: %s clean, %s with no link down expected" % (
                four_nodes.reset_reason(reset), "pass" if clean else "fail", "pass" if planted else "fail"))
            if not clean or planted:
                problems.append("the counter check does not tell the clean model from the planted one")
        for label, shift in (("clean", 0), ("one interval earlier", -four.per_sync)):
            rejoins = [ok for ok, _ in rejoin_after_running(four, run, extra, observed, shift,
                                                            ("reset of node", "reference loss of node"))]
            timings = [ok for reset in four.resets if reset["domain"] in TIMING_LOST
                       for ok, _ in timing_checks(four, reset, run, extra, origin, observed, flags, shift)]
            caught = sum(not ok for ok in rejoins + timings)
            notes.append("%s: %d of %d rejoin checks and %d of %d timing checks fail" % (
                label, sum(not ok for ok in rejoins), len(rejoins), sum(not ok for ok in timings), len(timings)))
            reset_windows = 2 * (NODES - 1) * len(four.resets)
            if shift == 0 and caught:
                problems.append("the clean checks fail, so nothing can be planted")
            if shift and (sum(not ok for ok in rejoins) != reset_windows or (timings and all(timings))):
                problems.append("the model with the %s rejoin is not caught everywhere" % label)
        out.append((name, problems, notes, time.monotonic() - start))
    return out


def _planted_comparison(build, name, run, four, altered, label):
    """Failed beamlets of every present node when its capture is compared with the model of altered."""
    planted_dir = build / "runs" / name / label
    shutil.rmtree(planted_dir, ignore_errors=True)
    four_nodes.write_station(altered, str(planted_dir / "reference"))
    failed = {}
    for node in present_nodes(four):
        node_dir = planted_dir / ("node%d" % node)
        shutil.copytree(planted_dir / "reference" / ("node%d" % node) / "expected", node_dir / "expected")
        shutil.copytree(run / ("node%d" % node) / "capture", node_dir / "capture")
        clean = run / ("node%d" % node) / "expected" / "replies.jsonl"
        shutil.copy(clean, node_dir / "expected" / "replies.jsonl")
        report = compare_node(node_dir)
        failed[node] = report[1]
    return failed


def planted_test_source(build, selected):
    """Each test source run checked again against a model with a planted fault: the pseudo-random sample
    taken for the next subband (an off-by-one in the model's formula), and, where a switch is made in
    mid-traffic, every switch expected one block later. The clean comparison must pass, the first plant
    must fail every captured block with a pseudo-random source present and a weight set loaded, and the
    second must fail at every node."""
    out = []
    for test in selected:
        if test.plant:
            continue
        start = time.monotonic()
        run = build / "runs" / test.name
        name = "station_planted_test_source_%s" % test.name
        try:
            config = load_scenario(str(CASES / ("%s.json" % test.scenario)))
            four = four_nodes.FourNodes(config)
        except (OSError, ValueError, KeyError) as error:
            out.append((name, ["reference build failed: %s" % error], [], time.monotonic() - start))
            continue
        if not config.get("test_source"):
            continue
        problems, notes = [], []
        observed = {}
        for node in present_nodes(four):
            _, clean_failed, _, observed[node] = compare_node(run / ("node%d" % node))
            if clean_failed or not observed[node]:
                problems.append("no clean comparison of node %d to plant into" % node)
        if problems:
            out.append((name, problems, notes, time.monotonic() - start))
            continue

        # pseudo-random sample of the next subband
        original = test_source.pseudo_random_word
        test_source.pseudo_random_word = lambda node, node_input, subband, bsn: original(
            node, node_input, (subband + 1) % 128, bsn)
        try:
            altered = four_nodes.FourNodes(config)
            checked, wrong = test_source_samples(altered, config)
            failed = _planted_comparison(build, name, run, four, altered, "subband")
        finally:
            test_source.pseudo_random_word = original
        station = four.stations[0]
        weights_from = min(item["at"] for item in config["weights"])
        wanted = {}
        for node in present_nodes(four):
            count = 0
            for bsn, mask in observed[node].items():
                offset = (bsn - station.sync_bsn) & four_nodes.BSN_MASK
                random_present = [source for source in range(NODES) if not mask >> source & 1
                                  and offset < four.blocks
                                  and any(station.port_halves(source)[port][offset] == "test"
                                          and scenario_source(config, source, port, offset)[0] == "pseudo_random"
                                          for port in range(2))]
                count += bool(random_present) and offset >= weights_from
            wanted[node] = count
        notes.append("model taking the next subband's pseudo-random sample: %d of %d samples differ from the "
                     "formula; failed beamlets per node %s, expected %s" % (
                         len(wrong), checked, failed, wanted))
        if not wrong:
            problems.append("the sample check does not see the planted formula")
        if failed != wanted or not any(wanted.values()):
            problems.append("the planted formula is not caught on exactly the blocks with a pseudo-random source")

        # every switch in mid-traffic one block later
        late = [dict(item, at=item["at"] + 1) if item["at"] > 0 else item for item in config["test_source"]]
        if late != config["test_source"]:
            altered_config = dict(config, test_source=late)
            failed = _planted_comparison(build, name, run, four, four_nodes.FourNodes(altered_config), "later")
            notes.append("every switch in mid-traffic expected one block later: failed beamlets per node %s" % failed)
            if not all(failed.values()):
                problems.append("the later switch is not caught at every node")
        out.append((name, problems, notes, time.monotonic() - start))
    return out


def planted_rejoin_bounds(build, selected):
    """The rejoin bound check of each run again on its capture, with the training bounds cut to 20 and 30
    blocks (TIGHT_TRAINING), and with every source taken as missing up to its bound. The clean check must pass, the first
    must fail somewhere and the second everywhere.

    Where the tight training bounds give every rejoin the same bound as the
    specification's (a link clean long before the first sync, which is the
    bound either way), the first plant cannot fail; the note says so and
    the second plant is then the only one shown to fail in that run.
    """
    out = []
    for test in selected:
        if test.plant:
            continue
        start = time.monotonic()
        run = build / "runs" / test.name
        name = "station_planted_rejoin_%s" % test.name
        try:
            four = four_nodes.FourNodes(load_scenario(str(CASES / ("%s.json" % test.scenario))))
        except (OSError, ValueError, KeyError) as error:
            out.append((name, ["reference build failed: %s" % error], [], time.monotonic() - start))
            continue
        _, extra = check_file(run / "station_checks.txt")
        observed = {node: compare_node(run / ("node%d" % node))[3] for node in range(NODES)}
        problems, notes = [], []
        counts = {}
        bounds = {}
        for label, options in (("clean", {}), ("training bounds of 20 and 30 blocks", {"tight": True}),
                               ("every source missing up to its bound", {"late": True})):
            results = rejoin_bounds(four, run, extra, observed, **options)
            failed = sum(not ok for ok, _ in results)
            counts[label] = (failed, len(results))
            bounds[label] = [stated_bound(text) for _, text in results]
            notes.append("%s: %d of %d rejoin bound checks fail" % (label, failed, len(results)))
        tight_moves = bounds["training bounds of 20 and 30 blocks"] != bounds["clean"]
        if None in bounds["clean"] or None in bounds["training bounds of 20 and 30 blocks"]:
            problems.append("a rejoin bound check states no bound")
        elif not tight_moves:
            notes.append("the tight training bounds give every rejoin the same bound as the specification's, "
                         "so that plant cannot fail in this run")
        if not counts["clean"][1] and four.absent:
            # a lone node has no pair that could rejoin
            continue
        if not counts["clean"][1]:
            problems.append("no rejoin with a bound in the capture")
        elif counts["clean"][0]:
            problems.append("the clean check fails, so nothing can be planted")
        if tight_moves and not counts["training bounds of 20 and 30 blocks"][0]:
            problems.append("the tight training bounds are not caught")
        failed, total = counts["every source missing up to its bound"]
        if failed != total:
            problems.append("a rejoin after its bound is not caught everywhere")
        out.append((name, problems, notes, time.monotonic() - start))
    return out


def stated_bound(text):
    """The bound that a rejoin bound check states in its text, or None."""
    found = re.search(r", bound (\d+)", text)
    return int(found.group(1)) if found else None


SETTING_PLANTS = (
    ("requant_shift one lower", lambda config: config.update(requant_shift=config["requant_shift"] - 1)),
    ("app_station_id one higher", lambda config: config.update(
        header=dict(config.get("header", {}), app_station_id=config.get("header", {}).get("app_station_id", 0) + 1))),
)


def planted_settings(build, selected):
    """The beamlets of a node that lost its reference compared, from the first block read after the loss,
    with a model whose host had set another requantizer shift or header field. Every block read again must
    fail for the header, and at least one for the shift, while the clean comparison passes."""
    out = []
    for test in selected:
        if test.plant:
            continue
        start = time.monotonic()
        name = "station_planted_settings_%s" % test.name
        run = build / "runs" / test.name
        try:
            config = load_scenario(str(CASES / ("%s.json" % test.scenario)))
            four = four_nodes.FourNodes(config)
        except (OSError, ValueError, KeyError) as error:
            out.append((name, ["reference build failed: %s" % error], [], time.monotonic() - start))
            continue
        losses = [reset for reset in four.resets if reset["domain"] == "reference"]
        if not losses:
            continue
        node = losses[0]["node"]
        node_run = run / ("node%d" % node)
        threshold = (losses[0]["at"] - four.deadline + 1) % (1 << 64)
        first_bsn = four.stations[node].at(threshold)
        problems, notes = [], []
        clean_passed, clean_failed, _, observed = compare_node(node_run)
        resumed = [bsn for bsn in observed if (bsn - first_bsn) & four_nodes.BSN_MASK < 1 << 63]
        present = [bsn for bsn in resumed if observed[bsn] != (1 << NODES) - 1]
        if clean_passed == 0 or clean_failed or not resumed:
            out.append((name, ["no clean comparison of node %d with blocks read after the loss" % node], [],
                        time.monotonic() - start))
            continue
        for label, change in SETTING_PLANTS:
            planted_dir = build / "runs" / name / label.split()[0]
            shutil.rmtree(planted_dir, ignore_errors=True)
            altered = json.loads(json.dumps(config))
            change(altered)
            try:
                four_nodes.write_station(four_nodes.FourNodes(altered), str(planted_dir / "reference"))
            except (OSError, ValueError, KeyError) as error:
                problems.append("%s: reference build failed: %s" % (label, error))
                continue
            source = planted_dir / "reference" / ("node%d" % node) / "expected"
            shutil.copytree(node_run / "expected", planted_dir / "expected")
            shutil.copytree(node_run / "capture", planted_dir / "capture")
            if (source / "beamlets.txt").read_text() != (node_run / "expected" / "beamlets.txt").read_text():
                problems.append("%s: the altered model expects other blocks" % label)
                continue
            index = [line.split() for line in (source / "beamlets.txt").read_text().splitlines() if line.strip()]
            later = [int(fields[0], 16) for fields in index
                     if (int(fields[0], 16) - first_bsn) & four_nodes.BSN_MASK < 1 << 63]
            for port in range(3):
                old = (planted_dir / "expected" / ("port%d.hex" % port)).read_text().split("\n")
                new = (source / ("port%d.hex" % port)).read_text().split("\n")
                bsns = [int(fields[0], 16) for fields in index if int(fields[1]) == port]
                lines = [new[position] if bsn in later else old[position] for position, bsn in enumerate(bsns)]
                (planted_dir / "expected" / ("port%d.hex" % port)).write_text("\n".join(lines + old[len(bsns):]))
            kept = [line for line in (planted_dir / "expected" / "alternatives.txt").read_text().splitlines()
                    if line.strip() and int(line.split()[0], 16) not in later]
            moved = [line for line in (source / "alternatives.txt").read_text().splitlines()
                     if line.strip() and int(line.split()[0], 16) in later]
            (planted_dir / "expected" / "alternatives.txt").write_text("".join(line + "\n" for line in kept + moved))
            _, failed, _, _ = compare_node(planted_dir)
            wanted = len(resumed) if "header" in label or "station_id" in label else len(present)
            notes.append("%s from block %d at node %d: %d beamlets fail, of %d read again (%d with a source "
                         "present)" % (label, threshold, node, failed, len(resumed), len(present)))
            if failed == 0 or failed > len(resumed) or ("station_id" in label and failed != wanted):
                problems.append("%s is not caught on every block read again" % label)
        out.append((name, problems, notes, time.monotonic() - start))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--group", default="ci")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--wall", type=int, default=3600, help="wall-clock limit per simulation, seconds")
    parser.add_argument("--checks-only", action="store_true",
                        help="check the capture of the last run again, without simulating")
    parser.add_argument("--scripts-only", action="store_true",
                        help="build the reference and the host scripts of every selected test, without simulating")
    parser.add_argument("tests", nargs="*")
    args = parser.parse_args()

    build = Path(args.build)
    # group "every" selects the tests of all groups, for the scripts check
    selected = [test for test in TESTS if (args.group in test.groups or args.group == "every")
                and (not args.tests or test.name in args.tests)]
    if not selected:
        print("no test selected")
        print("0 passed, 1 failed")
        return 1

    results = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_test, test, args.sim, build, args.wall, args.checks_only, args.scripts_only)
                   for test in selected]
        for test, future in zip(selected, futures):
            try:
                results.append(future.result())
            except Exception as error:  # a script that cannot be built fails its test, it never ends the run
                results.append((test.name, ["run failed: %s: %s" % (type(error).__name__, error)], [], 0.0))
    if args.scripts_only:
        selected = []
    if any(test.name == PLANTED_ON for test in selected):
        results.append(planted(build))
    results += planted_resets(build, [test for test in selected if not test.plant])
    results += planted_settings(build, selected)
    results += planted_rejoin_bounds(build, selected)
    results += planted_test_source(build, selected)

    for name, problems, notes, seconds in results:
        print("%-28s %s  [%.0f s]" % (name, "FAIL" if problems else "pass", seconds), flush=True)
        for text in notes:
            print("    %s" % text)
        for text in problems:
            print("    | %s" % text)
    failed = sum(1 for _, problems, _, _ in results if problems)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
