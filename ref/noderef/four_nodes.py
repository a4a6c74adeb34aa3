"""Four nodes over the mesh: the packets of every node, with faults and their uncertain blocks."""

import itertools
import json
import math
import os

from . import arith
from . import packets
from . import registers as reg
from .station import BSN_MASK, NODES, ScenarioError, Station, beamlet_port, load_scenario
from .stimulus import lane_codes, register_schedule, write_outputs

SETUP = 0
PRESENT, MISSING, EITHER = 1, 0, None

# Keys that every node shares, and keys that a node may override
SHARED_KEYS = ("sync_bsn", "blocks_per_sync", "intervals", "deadline", "requant_shift", "seed", "pattern",
               "special_blocks", "lead_in_blocks", "tail_blocks", "digitizer_latency_chars", "host", "header",
               "header_select", "tables", "weights", "readback", "test_source")
NODE_KEYS = ("tables", "weights", "arp_ports", "enabled_ports", "packet_enable")
STATION_KEYS = set(SHARED_KEYS) | {"name", "description", "nodes", "start", "faults", "windows", "pins", "group"}
NODE_FAULTS = ("dig_crc", "dig_bit_error", "dig_drop", "dig_sync_shift")

# Characters of the digitizer stream in 150 us at 600 Mb/s and 8b/10b
CHARS_PER_US = 60


# Rules that the station model settles for itself. Each is applied only here.

def link_of(node, peer):
    """Link of node that goes to peer (link k goes to node + k + 1)."""
    return (peer - node - 1) % NODES


def start_sync(configure_at, blocks_per_sync):
    """Offset of the sync at which a node configured in block configure_at starts.

    The host writes next_sync_bsn in that block, and the timing takes it at
    the next PPS.
    """
    return (configure_at // blocks_per_sync + 1) * blocks_per_sync


def first_sync_at_or_after(offset, blocks_per_sync):
    return -(-offset // blocks_per_sync) * blocks_per_sync


DEFAULT_WINDOWS = {
    # blocks before and after the block of a cut or reboot in which the
    # source may still be present
    "loss": [3, 3],
    # blocks around a mesh bit error of which exactly one is flagged
    "bit_error": [4, 2],
    # blocks formed before a reference loss that may still be lost with the
    # packet buffers and the frame on the wire, before the block read when
    # the loss bites
    "reference_cut": 2,
}

# A scenario may still give a rejoin window a fixed length in intervals
# (start_syncs, rejoin_syncs, reboot_syncs, and reset_syncs per domain), as
# the model's unit tests do for their short runs. Without it every rejoin
# window ends at the derived bound below.

# Training bounds of the specification (Mesh link, Training time), in blocks:
# down to running on clean lanes, and lanes that come clean in mid-training
# to running.
CLEAN_TRAINING_BLOCKS = 29
SPOILT_TRAINING_BLOCKS = 71
# Clean lanes to a whole training message held (28.41 less the handshake of
# 0.72, rounded up), and a PPS that makes the timing valid to running (a
# message sent in block 1 is in by 1.61 blocks, then the handshake).
MESSAGE_BLOCKS = 28
AFTER_PPS_BLOCKS = 2.33

# When the lanes of a pair are clean again, in blocks after the start of the
# block in which the fault ends (a cut's until, a reset's release request, a
# reference's return, a reboot or a late power-up), and which training bound
# holds from there. A cut holds every pair low, and a link_io reset or a
# stopped PLL0 holds the transmit cells, so the peer's receiver waits in down
# until the clock lane runs again and trains on clean lanes. The release of a
# link_io reset is written in the first microsecond of its block and the
# start-up sequence ends within 5.4 us. A link reset leaves the clock lane
# running while the transmitter sends no character, so a peer may be in
# mid-training on broken lanes at the release. After a reference loss or a
# reboot PLL0 locks, the lock wait of this testbench (64 osc_clk cycles,
# about 27 us) and the start-up sequence pass, 33 us in all.
FAULT_END_BLOCKS = {"cut": 0, "link_io": 2, "link": 1, "reference": 6, "reboot": 6, "power": 6}
FAULT_TRAINING = {"link": SPOILT_TRAINING_BLOCKS}

# Digitizer lanes of a node that powers up late, from its link_clk domain
# running (FAULT_END_BLOCKS["power"]) to both ports deskewed, in blocks
# (specification, Digitizer port, Frame and Alignment): a lane starting at
# the worst of the ten bit offsets slips nine times, each after 512
# characters without a comma (4,608 characters of 384 per block, 12 blocks),
# then needs 4 commas at its offset, which the idle after the next frame
# holds (1 block), and the next K27.7 deskews the port (1 block). The port
# then aligns at the first sync frame that follows, so the node's own source
# may be missing up to the first sync at or after that point. A late node's
# link runs no earlier than FAULT_END_BLOCKS["power"] + CLEAN_TRAINING_BLOCKS
# after its power-up, which is later, so its peers' windows need no
# digitizer term.
DIGITIZER_LOCK_BLOCKS = 14


def next_pps_after(offset, blocks_per_sync):
    """Sync block of the first PPS after block offset (fractional)."""
    return (math.floor(offset) // blocks_per_sync + 1) * blocks_per_sync


def rejoin_bound(clean, blocks_per_sync, training=CLEAN_TRAINING_BLOCKS, timing=None, message=MESSAGE_BLOCKS,
                 after_pps=AFTER_PPS_BLOCKS):
    """Latest sync block at which a source rejoins once the lanes of its pair are clean from block clean.

    Both ends run within training blocks of clean lanes. A node that has lost
    its timing takes it from a peer's training message at the first PPS after
    it holds one (timing "peer"), or from its host at a given sync, whichever
    comes first, and the link then runs within AFTER_PPS_BLOCKS. The sender
    starts with the first sync block at or after the block it is collecting
    when it enters running, which is the rejoin.
    """
    running = clean + training
    if timing is not None:
        valid = next_pps_after(clean + message, blocks_per_sync)
        if timing != "peer":
            valid = min(valid, timing)
        running = max(running, valid + after_pps)
    return first_sync_at_or_after(math.floor(running), blocks_per_sync)


# domain_reset bits of the domains that a station scenario may hold
RESET_DOMAINS = {"link_io": 1, "link": 2}
# A reference loss is kept with the resets, as domain "reference", because
# it resets link_io, link and bf and, like a link reset, loses the timing.
TIMING_LOST = ("link", "reference")


def reset_reason(reset):
    if reset["domain"] == "reference":
        return "reference loss of node %d" % reset["node"]
    return "%s reset of node %d" % (reset["domain"], reset["node"])


class Window:
    """Blocks of one source at one node whose outcome the specification leaves open.

    kind 'loss': present, then missing from some block on. kind 'rejoin':
    missing, then present from a sync block on. kind 'single': exactly one
    block missing. kind 'any': every outcome allowed (a node that may take
    its timing from a peer before its host loads it). kind 'resume': after a
    link reset, at the reset node, no block, then every block to the end,
    the first D of them with every source missing.
    """

    def __init__(self, kind, source, first, last, reason):
        self.kind = kind
        self.source = source
        self.first = first
        self.last = last
        self.reason = reason
        self.skip = []
        self.bound = None
        self.decided_elsewhere = set()

    def as_dict(self, station):
        out = {"kind": self.kind, "source": self.source, "first": station.at(self.first),
               "last": station.at(self.last), "reason": self.reason, "skip": self.skip}
        if self.bound is not None:
            out["bound"] = self.bound
        return out


def _fit_rejoins(windows):
    """A rejoin window ends before a later loss of the same pair, and leaves out the blocks of a single
    window inside it, whose outcome that window decides. A derived bound can reach past a fault that the
    scenario places after the pair has joined, and the check on the capture still holds the rejoin to it."""
    for window in windows:
        if window.kind != "rejoin":
            continue
        for other in windows:
            if other.kind == "loss" and window.first < other.first <= window.last:
                window.last = other.first - 1
            elif other.kind == "single":
                window.decided_elsewhere |= set(range(max(window.first, other.first),
                                                      min(window.last, other.last) + 1))


class FourNodes:
    def __init__(self, config):
        unknown = set(config) - STATION_KEYS
        if unknown:
            raise ScenarioError("unknown station scenario keys: %s" % ", ".join(sorted(unknown)))
        self.config = config
        self.name = config.get("name", "station")
        self.windows = dict(DEFAULT_WINDOWS)
        self.windows.update(config.get("windows", {}))
        self.pins = config.get("pins", {})

        node_faults = [fault for fault in config.get("faults", []) if fault["type"] in NODE_FAULTS]
        self.faults = [fault for fault in config.get("faults", []) if fault["type"] not in NODE_FAULTS]
        overrides = config.get("nodes", {})
        if set(overrides) - {str(node) for node in range(NODES)}:
            raise ScenarioError("nodes holds overrides for nodes 0 to 3")
        self.stations = []
        for node in range(NODES):
            settings = {key: config[key] for key in SHARED_KEYS if key in config}
            for key, value in overrides.get(str(node), {}).items():
                if key not in NODE_KEYS:
                    raise ScenarioError("a node may override only %s" % ", ".join(NODE_KEYS))
                settings[key] = value
            settings["node"] = node
            settings["name"] = "%s node %d" % (self.name, node)
            settings["faults"] = node_faults
            self.stations.append(Station(settings))
        first = self.stations[0]
        self.per_sync = first.blocks_per_sync
        self.blocks = first.blocks
        self.deadline = first.deadline
        self.at = first.at
        self.is_sync = first.is_sync
        self._build_starts()
        # ARP on port 0 only, unless a node says otherwise, and none for a
        # node that is loaded during the run
        for node in range(NODES):
            if "arp_ports" not in overrides.get(str(node), {}):
                self.stations[node].settings["arp_ports"] = [0] if self.configure_at[node] is None else []
        self._build_faults()
        # a delayed digitizer moves its frames against the block strobes
        for station in self.stations:
            station.settings["test_latency_chars"] = {
                str(node): station.latency_chars + round(self.dig_delay_us[node] * CHARS_PER_US)
                for node in range(NODES)}
        self._build_presence()
        self._build_resumes()

    # start of every node

    def _build_starts(self):
        starts = self.config.get("start", {})
        self.power_at = {}
        self.configure_at = {}
        self.start = {}
        self.optional_from = {}
        self.absent = set()
        for node in range(NODES):
            item = starts.get(str(node), {})
            if set(item) - {"power_at", "configure_at", "absent"}:
                raise ScenarioError("a node starts with power_at, configure_at or absent")
            if item.get("absent"):
                # held without a reference for the whole run, with no host
                if len(item) > 1:
                    raise ScenarioError("an absent node has no power-up or configuration")
                self.absent.add(node)
                self.power_at[node] = None
                self.configure_at[node] = None
                self.start[node] = self.optional_from[node] = self.blocks
                continue
            power = item.get("power_at")
            configure = item.get("configure_at")
            if power is not None and (configure is None or configure < power + 2):
                raise ScenarioError("node %d is configured at least 2 blocks after it powers up" % node)
            self.power_at[node] = power
            self.configure_at[node] = configure
            if configure is None:
                self.start[node] = 0
                self.optional_from[node] = 0
            else:
                self.start[node] = start_sync(configure, self.per_sync)
                # Before its host writes, the node may take its timing from a
                # peer's training message at any sync after it powers up.
                self.optional_from[node] = start_sync(power if power is not None else 0, self.per_sync)
                if self.start[node] - 3 < configure:
                    raise ScenarioError("node %d needs its setup window at least 3 blocks before a sync" % node)

    # faults between nodes

    def _build_faults(self):
        self.cuts = []
        self.bit_errors = []
        self.reboot = None
        self.resets = []
        self.dig_delay_us = {node: 0.0 for node in range(NODES)}
        for fault in self.faults:
            kind = fault["type"]
            if kind == "cut":
                source, destination = fault["from"], fault["to"]
                if source == destination or not {source, destination} <= set(range(NODES)):
                    raise ScenarioError("a cut names two different nodes")
                if not 0 <= fault["at"] < fault["until"] <= self.blocks:
                    raise ScenarioError("a cut lies inside the run")
                self.cuts.append(fault)
            elif kind == "mesh_bit_error":
                self.bit_errors.append(fault)
            elif kind == "dig_delay":
                self.dig_delay_us[fault["node"]] = float(fault["us"])
            elif kind == "reboot":
                if self.reboot is not None:
                    raise ScenarioError("one reboot per run")
                self.reboot = fault
            elif kind == "reference_loss":
                if fault["node"] not in range(NODES):
                    raise ScenarioError("a reference loss names a node")
                if not 0 < fault["at"] < fault["until"] < self.blocks:
                    raise ScenarioError("a reference loss lies inside the run")
                earlier = [other for other in self.resets if other["node"] == fault["node"]]
                if any(other["domain"] != "reference" or fault["at"] <= other["until"] for other in earlier):
                    raise ScenarioError("reference losses of one node come one after the other, with no "
                                        "domain reset")
                self.resets.append(dict(fault, domain="reference"))
            elif kind == "domain_reset":
                if fault["domain"] not in RESET_DOMAINS or fault["node"] not in range(NODES):
                    raise ScenarioError("a domain reset names a node and one of %s" % ", ".join(RESET_DOMAINS))
                if not 0 < fault["at"] < fault["until"] < self.blocks:
                    raise ScenarioError("a domain reset lies inside the run")
                if any(other["node"] == fault["node"] for other in self.resets):
                    raise ScenarioError("one domain reset per node")
                self.resets.append(fault)
            else:
                raise ScenarioError("unknown station fault %s" % kind)

    # presence of every source at every node

    def _build_presence(self):
        self.state = {}
        self.window_list = {node: [] for node in range(NODES)}
        scatter = [station.scatter(node) for node, station in enumerate(self.stations)]
        versions = [[station.table_version(bsn) for bsn in station.bsns] for station in self.stations]
        per_sync = self.per_sync
        loss_before, loss_after = self.windows["loss"]

        for node in range(NODES):
            station = self.stations[node]
            for source in range(NODES):
                state = []
                for offset, bsn in enumerate(station.bsns):
                    good = scatter[source][bsn] == "data" and offset >= self.optional_from[source]
                    if source != node:
                        good = good and versions[source][offset] == versions[node][offset]
                    state.append(PRESENT if good else MISSING)
                windows = []
                if source != node and not {node, source} & self.absent:
                    windows += self._join_windows(node, source)
                    spans = sorted({(cut["at"], cut["until"]) for cut in self.cuts
                                    if {cut["from"], cut["to"]} == {node, source}})
                    for at, until in spans:
                        windows += self._gap_windows(node, source, at, until, "cut",
                                                     "cut between nodes %d and %d" % (node, source))
                    # a rebooted node's own beamlets end before its peers could
                    # come back, so only its peers get windows
                    if self.reboot is not None and self.reboot["node"] == source:
                        at = self.reboot["at"]
                        windows += self._gap_windows(node, source, at, at + loss_after + 1, "reboot",
                                                     "reboot of node %d" % self.reboot["node"], origin=at)
                    for reset in self.resets:
                        if reset["node"] in (node, source):
                            windows += self._gap_windows(node, source, reset["at"], reset["until"],
                                                         reset["domain"], reset_reason(reset))
                    for error in self.bit_errors:
                        if error["from"] == source and error["to"] == node:
                            before, after = self.windows["bit_error"]
                            windows.append(Window("single", source, max(0, error["at"] - before),
                                                  min(self.blocks - 1, error["at"] + after),
                                                  "bit error on the mesh lane from node %d" % source))
                else:
                    if source == node and node not in self.absent and self.power_at[node] is not None:
                        windows += self._digitizer_windows(node)
                    for reset in self.resets:
                        if reset["node"] == node and reset["domain"] in TIMING_LOST:
                            windows += self._gap_windows(node, source, reset["at"], reset["until"],
                                                         reset["domain"], reset_reason(reset))
                base = list(state)
                _fit_rejoins(windows)
                for window in windows:
                    window.skip = [station.bsns[offset] for offset in range(window.first, window.last + 1)
                                   if base[offset] == MISSING or offset in window.decided_elsewhere]
                    for offset in range(window.first, window.last + 1):
                        if window.kind == "missing":
                            state[offset] = MISSING
                        elif state[offset] == PRESENT:
                            state[offset] = EITHER
                self.state[(node, source)] = state
                self.window_list[node] += [window for window in windows if window.kind != "missing"]

    def _build_resumes(self):
        """Blocks that a node whose link_clk domain was reset reads again once its timing is back.

        The block read when the reset bites may come out with any sources
        missing, or not at all. No block is read while the timing is lost.
        The timing comes back at a sync S taken from a peer's training
        message, and the node then reads S - D onwards, so blocks from
        S - D to S - 1 are sent with every source missing, their sync flag
        following the station's numbering. S is left open
        up to the end of the rejoin windows, and the resume window's shape
        is checked on what was captured.
        """
        self.resumes = {}
        for reset in self.resets:
            if reset["domain"] not in TIMING_LOST:
                continue
            node = reset["node"]
            rejoin = first_sync_at_or_after(reset["until"], self.per_sync)
            last, bound = self._rejoin_last(rejoin, reset["domain"], reset["until"])
            if bound is not None and next_pps_after(bound["clean"] + MESSAGE_BLOCKS, self.per_sync) >= self.blocks:
                raise ScenarioError("the run ends before node %d can have its timing back" % node)
            if last >= self.blocks:
                if bound is None:
                    raise ScenarioError("the run ends before the rejoin window of node %d" % node)
                last = self.blocks - 1
            read = reset["at"] - self.deadline
            # A reference loss also resets bf and eth_tx, which drops the
            # blocks still in the packet buffers or on the wire.
            cut = read - self.windows["reference_cut"] if reset["domain"] == "reference" else read
            if cut < 1:
                raise ScenarioError("node %d is reset before it has read a block" % node)
            for other in self.resumes.get(node, []):
                if cut <= other["last"]:
                    raise ScenarioError("node %d loses its timing again inside the resume window" % node)
            self.resumes.setdefault(node, []).append({"read": read, "cut": cut, "first": read + 1, "last": last,
                                                      "rejoin": rejoin, "domain": reset["domain"]})
            self.window_list[node].append(Window("resume", node, read + 1, last, reset_reason(reset)))

    def _resume(self, node, offset):
        for resume in self.resumes.get(node, []):
            if resume["cut"] <= offset <= resume["last"]:
                return resume
        return None

    def _resume_of(self, node, offset):
        """'read' for the block read at the reset, 'cut' for a block formed before a reference loss that
        may be lost, 'span' for a block read only once timing is back."""
        resume = self._resume(node, offset)
        if resume is None:
            return None
        if offset == resume["read"]:
            return "read"
        if offset < resume["read"]:
            return "cut"
        return "span"

    def cut_frames(self, node):
        """(port, first, last, count) per port: the frame on the wire when PLL1 stops is finished with a
        bad FCS once the clock runs again."""
        out = []
        for resume in self.resumes.get(node, []):
            if resume["domain"] == "reference":
                out += [(port, self.at(resume["cut"] - 1), self.at(resume["last"]), 1) for port in range(3)]
        return out

    def identification_breaks(self, node):
        """(port, first, last) per port where a reset of bf clears packets_sent, and so the identification."""
        out = []
        for resume in self.resumes.get(node, []):
            if resume["domain"] == "reference":
                out += [(port, self.at(resume["cut"] - 1), self.at(resume["last"])) for port in range(3)]
        return out

    def _join_windows(self, node, source):
        """Start of the run: the pair's links run only once both nodes have timing.

        A node that powers up with the run has its lanes clean before the
        first PPS, because its host can load it only once bus_clk runs, after
        the lock wait, and the PPS starts after every host has loaded. A node
        that powers up later has them clean FAULT_END_BLOCKS["power"] after
        its power-up.
        """
        earliest = max(self.optional_from[node], self.optional_from[source])
        begin = max(self.start[node], self.start[source])
        if "start_syncs" in self.windows:
            last = begin + self.windows["start_syncs"] * self.per_sync - 1
            bound = None
        else:
            clean = max(0 if self.power_at[unit] is None else self.power_at[unit] + FAULT_END_BLOCKS["power"]
                        for unit in (node, source))
            late = any(self.configure_at[unit] is not None for unit in (node, source))
            bound = {"fault": "start", "clean": clean, "training": CLEAN_TRAINING_BLOCKS,
                     "timing": begin, "host_only": not late}
            bound["sync"] = self._bound_sync(bound)
            last = bound["sync"] - 1
        out = []
        if earliest > 0:
            out.append(Window("missing", source, 0, earliest - 1, "not started"))
        window = Window("rejoin", source, earliest, min(last, self.blocks - 1),
                        "links start once nodes %d and %d have timing" % (node, source))
        window.bound = bound
        out.append(window)
        return out

    def _digitizer_windows(self, node):
        """A node that powers up late: its own source from its start up to the sync at which both digitizer
        ports can first be aligned, where it may join at any sync."""
        ready = self.power_at[node] + FAULT_END_BLOCKS["power"] + DIGITIZER_LOCK_BLOCKS
        aligned = first_sync_at_or_after(ready, self.per_sync)
        if aligned <= self.start[node]:
            return []
        return [Window("rejoin", node, self.start[node], min(aligned, self.blocks) - 1,
                       "digitizer ports of node %d lock after its power-up in block %d" % (node, self.power_at[node]))]

    def _bound_sync(self, bound):
        timing = bound["timing"]
        if bound.get("host_only"):
            # timing loaded by the hosts at that sync, never from a peer
            running = max(bound["clean"] + bound["training"], timing + AFTER_PPS_BLOCKS)
            return first_sync_at_or_after(math.floor(running), self.per_sync)
        return rejoin_bound(bound["clean"], self.per_sync, bound["training"], timing)

    def _rejoin_last(self, rejoin, fault, until, origin=None):
        """Last block of a rejoin window and its bound, from the fault that ends in block until."""
        fixed = {"cut": "rejoin_syncs", "reboot": "reboot_syncs"}.get(fault, "reset_syncs")
        if fixed in self.windows:
            syncs = self.windows[fixed]
            if isinstance(syncs, dict):
                syncs = syncs[fault]
            return rejoin + syncs * self.per_sync - 1, None
        start = until if origin is None else origin
        bound = {"fault": fault, "clean": start + FAULT_END_BLOCKS[fault],
                 "training": FAULT_TRAINING.get(fault, CLEAN_TRAINING_BLOCKS),
                 "timing": "peer" if fault in ("reboot",) + TIMING_LOST else None, "at": start}
        bound["sync"] = self._bound_sync(bound)
        return bound["sync"] - 1, bound

    def _gap_windows(self, node, source, at, until, fault, reason, origin=None):
        loss_before, loss_after = self.windows["loss"]
        rejoin = first_sync_at_or_after(until, self.per_sync)
        loss_first, loss_last = max(0, at - loss_before), at + loss_after
        rejoin_last, bound = self._rejoin_last(rejoin, fault, until, origin)
        if loss_last >= rejoin:
            raise ScenarioError("%s: the loss window runs into the rejoin window" % reason)
        out = [Window("loss", source, loss_first, loss_last, reason)]
        if loss_last + 1 <= rejoin - 1:
            out.append(Window("missing", source, loss_last + 1, min(rejoin - 1, self.blocks - 1), reason))
        if rejoin < self.blocks:
            window = Window("rejoin", source, rejoin, min(rejoin_last, self.blocks - 1), reason)
            window.bound = bound
            out.append(window)
        return out

    # what each node sends

    def output_blocks(self, node):
        """(offset, optional) of every block that node may send on its ports."""
        station = self.stations[node]
        out = []
        if node in self.absent:
            return out
        last_sent = self.blocks - 1
        cut_from = self.blocks
        if self.reboot is not None and self.reboot["node"] == node:
            # The old instance forms block n at local n + D and stops at the
            # reboot, a packet takes 1.7 blocks on the wire, and the new
            # instance has no packet_enable.
            last_sent = self.reboot["at"] - self.deadline + 1
            cut_from = last_sent - 4
        # A node reads block L - D at every local block L once it has timing,
        # so a node that starts late also sends the blocks before its start,
        # with every source missing and the sync flag of the station's
        # numbering.
        first = self.optional_from[node]
        if self.configure_at[node] is not None:
            first = max(0, first - self.deadline)
        for offset, bsn in enumerate(station.bsns):
            if offset > last_sent:
                break
            if offset < first:
                continue
            if not station.port_enabled(beamlet_port(bsn), bsn):
                continue
            optional = offset < self.start[node] or offset >= cut_from or self._resume_of(node, offset) is not None
            out.append((offset, optional))
        return out

    def allowed_masks(self, node, offset, optional):
        """Every missing mask that block offset of node may carry."""
        if optional and offset < self.optional_from[node]:
            return [(1 << NODES) - 1]
        if optional and offset < self.start[node]:
            return list(range(1 << NODES))
        resume = self._resume_of(node, offset)
        if resume == "read":
            return list(range(1 << NODES))
        if resume == "span" and offset < self._resume(node, offset)["rejoin"]:
            return [(1 << NODES) - 1]
        choices = []
        for source in range(NODES):
            value = self.state[(node, source)][offset]
            choices.append([True, False] if value is EITHER else [value == PRESENT])
        masks = []
        for flags in itertools.product(*choices):
            masks.append(sum(1 << source for source in range(NODES) if not flags[source]))
        return masks

    def primary_mask(self, node, offset):
        mask = 0
        for source in range(NODES):
            value = self.state[(node, source)][offset]
            if value is not PRESENT:
                mask |= 1 << source
        return mask

    # slack of the latest source, for the skew scenario

    def latest_source(self):
        delays = self.dig_delay_us
        return max(range(NODES), key=lambda node: delays[node])


def outcome_key(sync, mask):
    """Key of one allowed outcome of a block: app_flags in bits 15:8, app_missing in 7:0."""
    return (1 if sync else 0) << 8 | mask


def mask_flags(mask):
    return [not mask >> source & 1 for source in range(NODES)]


def load_station(path):
    return load_scenario(path)


def _late_requests(four, node, requests):
    """Setup requests of a node configured during the run, in its setup window."""
    if four.configure_at[node] is None:
        return requests
    station = four.stations[node]
    first = station.at(four.configure_at[node])
    start = station.at(four.start[node])
    last = (start - 3) & BSN_MASK
    out = []
    for request in requests:
        if request.earliest == SETUP and request.latest == SETUP:
            commands = []
            results = []
            for command, result in zip(request.commands, request.results):
                opcode, address, data = command
                if address == reg.NEXT_SYNC_BSN_LOW:
                    data = start & 0xFFFFFFFF
                    result = (result[0], data, result[2])
                elif address == reg.NEXT_SYNC_BSN_HIGH:
                    data = start >> 32
                    result = (result[0], data, result[2])
                commands.append((opcode, address, data))
                results.append(result)
            request.commands = commands
            request.results = results
            timing = any(address == reg.NEXT_SYNC_BSN_HIGH for _, address, _ in commands)
            request.earliest = first
            request.latest = last if timing else (station.last_bsn + four.deadline) & BSN_MASK
        out.append(request)
    return out


def write_station(four, directory):
    """Stimulus and expected files of every node, and the station's own settings."""
    summary = {"name": four.name, "nodes": []}
    for node, station in enumerate(four.stations):
        node_dir = os.path.join(directory, "node%d" % node)
        write_outputs(station, node_dir, lanes=True, peers=False, beamlets=False)
        expected = os.path.join(node_dir, "expected")

        # register requests of a late node move into its setup window
        if four.configure_at[node] is not None:
            _rewrite_requests(four, node, node_dir)

        # beamlets with every allowed outcome
        _write_beamlets(four, node, expected)
        with open(os.path.join(expected, "settings.json")) as handle:
            settings = json.load(handle)
        settings["identification"] = "sequence"
        settings["blocks_per_sync"] = four.per_sync
        settings["deadline"] = four.deadline
        breaks = four.identification_breaks(node)
        if breaks:
            settings["identification_breaks"] = [list(item) for item in breaks]
            settings["cut_frames"] = [list(item) for item in four.cut_frames(node)]
        with open(os.path.join(expected, "settings.json"), "w") as handle:
            json.dump(settings, handle, indent=1)
        with open(os.path.join(expected, "windows.json"), "w") as handle:
            json.dump([window.as_dict(station) for window in four.window_list[node]], handle, indent=1)
        summary["nodes"].append({
            "node": node,
            "start": station.at(four.start[node]),
            "optional_from": station.at(four.optional_from[node]),
            "power_at": four.power_at[node],
            "configure_at": four.configure_at[node],
            "dig_delay_us": four.dig_delay_us[node],
        })
    with open(os.path.join(directory, "station.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    return summary


def _rewrite_requests(four, node, node_dir):
    station = four.stations[node]
    requests = _late_requests(four, node, register_schedule(station))
    requests.sort(key=lambda request: request.earliest - station.sync_bsn & BSN_MASK)
    replies = []
    with open(os.path.join(node_dir, "stimulus", "requests.txt"), "w") as handle:
        for sequence, request in enumerate(requests, start=1):
            frame = packets.request_frame(station.host, station.ports[0], sequence, request.commands, sequence)
            handle.write("%016x %016x %s\n" % (request.earliest & BSN_MASK, request.latest & BSN_MASK, frame.hex()))
            entries = packets.expected_reply(request.commands, request.results)
            replies.append({"sequence": sequence, "purpose": request.purpose, "entries": entries})
    with open(os.path.join(node_dir, "expected", "replies.jsonl"), "w") as handle:
        for reply in replies:
            handle.write(json.dumps(reply) + "\n")


def _write_beamlets(four, node, expected):
    station = four.stations[node]
    port_files = [open(os.path.join(expected, "port%d.hex" % port), "w") for port in range(3)]
    counts = [0, 0, 0]
    with open(os.path.join(expected, "beamlets.txt"), "w") as index, \
            open(os.path.join(expected, "alternatives.txt"), "w") as alternatives:
        for offset, optional in four.output_blocks(node):
            bsn = station.bsns[offset]
            port = beamlet_port(bsn)
            sync = station.is_sync(bsn)
            primary = four.primary_mask(node, offset)
            masks = four.allowed_masks(node, offset, optional)
            if primary not in masks:
                primary = masks[0]
            frames = {}
            for mask in [primary] + [mask for mask in masks if mask != primary]:
                payload = arith.beamlet_payload(station.beamlets(bsn, mask_flags(mask)))
                frames[outcome_key(sync, mask)] = packets.beamlet_frame(
                    station.header_registers(port), bsn, node, sync, mask, counts[port], payload,
                    station.settings["header_select"])
            counts[port] += 1
            key = outcome_key(sync, primary)
            port_files[port].write(frames[key].hex() + "\n")
            index.write("%016x %d %d %x%s\n" % (bsn, port, int(sync), primary, " optional" if optional else ""))
            for other, frame in frames.items():
                if other != key:
                    alternatives.write("%016x %x %s\n" % (bsn, other, frame.hex()))
    for handle in port_files:
        handle.close()


def check_windows(expected_dir, observed):
    """Shape of every uncertain window, from the missing masks that were captured.

    observed maps a BSN to its captured missing mask. A block whose source is
    missing anyway (a void, a version mismatch) says nothing about the window
    and is skipped, as is a block that was not captured.
    Returns a list of (ok, name, detail).
    """
    with open(os.path.join(expected_dir, "windows.json")) as handle:
        windows = json.load(handle)
    with open(os.path.join(expected_dir, "settings.json")) as handle:
        settings = json.load(handle)
    first_bsn = settings["first_bsn"]
    per_sync = settings.get("blocks_per_sync")
    results = []
    for window in windows:
        source = window["source"]
        span = range((window["last"] - window["first"] & BSN_MASK) + 1)
        skip = set(window.get("skip", []))
        seen = []
        for step in span:
            bsn = window["first"] + step & BSN_MASK
            if bsn in observed and bsn not in skip:
                seen.append((bsn, not observed[bsn] >> source & 1))
        name = "window %s source %d 0x%x..0x%x (%s)" % (window["kind"], source, window["first"], window["last"],
                                                       window["reason"])
        text = "".join("1" if present else "0" for _, present in seen)
        ok = True
        if window["kind"] == "loss":
            ok = "01" not in text
        elif window["kind"] == "rejoin":
            ok = "10" not in text
            if ok and "1" in text and per_sync:
                # the sync block itself may be one that is skipped
                joined = seen[text.index("1")][0]
                while joined - 1 & BSN_MASK in skip:
                    if (joined - first_bsn & BSN_MASK) % per_sync == 0:
                        break
                    joined = joined - 1 & BSN_MASK
                ok = (joined - first_bsn & BSN_MASK) % per_sync == 0
        elif window["kind"] == "single":
            ok = text.count("0") == 1
        elif window["kind"] == "resume":
            ok, detail = _resume_shape(window, observed, first_bsn, per_sync, settings["deadline"])
            results.append((ok, name, detail))
            continue
        results.append((ok, name, "presence per block %s" % (text or "(nothing captured)")))
    return results


def resume_start(window, observed):
    """First block of a resume window that was captured, or None."""
    for step in range((window["last"] - window["first"] & BSN_MASK) + 1):
        bsn = window["first"] + step & BSN_MASK
        if bsn in observed:
            return bsn
    return None


def _resume_shape(window, observed, first_bsn, per_sync, deadline):
    """Nothing, then every block to the end of the window, the first D of them with every source missing.

    The first block read again is S - D, where S is the sync at which the
    node's timing came back.
    """
    every = (1 << NODES) - 1
    start = resume_start(window, observed)
    if start is None:
        return False, "no block read again up to 0x%x" % window["last"]
    offset = start - first_bsn & BSN_MASK
    problems = []
    if (offset + deadline) % per_sync:
        problems.append("block %d + D is not a sync block" % offset)
    gaps = []
    flagged = []
    for step in range((window["last"] - start & BSN_MASK) + 1):
        bsn = start + step & BSN_MASK
        if bsn not in observed:
            gaps.append(offset + step)
        elif step < deadline and observed[bsn] != every:
            flagged.append("%d (0x%x)" % (offset + step, observed[bsn]))
    if gaps:
        problems.append("blocks %s not sent" % ", ".join(str(item) for item in gaps[:8]))
    if flagged:
        problems.append("blocks before the timing came back with a source present: %s" % ", ".join(flagged[:8]))
    detail = "read again from block %d, timing back at sync block %d" % (offset, offset + deadline)
    return not problems, detail + ("; " + "; ".join(problems) if problems else "")
