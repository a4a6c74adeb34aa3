"""Domain resets in mid-traffic at the pins: host steps, expected beamlets and their windows."""

import copy
import json
from pathlib import Path

from noderef import arith
from noderef import packets
from noderef import station as model
from noderef.stimulus import register_schedule

# run_top, set by tests() so that this module needs no import of the script
top = None

# Domain bits of domain_reset and domain_state
REF, LINK_IO, LINK, BF, BUS, ETH_TX, DIG0, DIG1, ETH_RX0, ETH_RX1, ETH_RX2 = range(11)
NODE_RESET = 31
NO_CLOCK = 16

MESH_STATUS = (0x05000, 0x06000, 0x07000)
MESH_CONTROL = tuple(base + 0x004 for base in MESH_STATUS)
SOURCE_STATUS = 0x08000
MDIO_STATUS = 0x00034
WEIGHT_CONTROL = 0x0A084
TABLE_VERSION = 0x04200
DIG_FRAMES = (0x02008, 0x03008)

# Blocks from the end of a block's read until its frame has left the wire
# (10.9 us on the wire, behind at most one reply and one ARP reply), and
# blocks within which a reset issued early in a block has ended.
FRAME_BLOCKS = 2
SETTLE_BLOCKS = 1


def sent(port, stage):
    return top.read(top.PACKETIZER[port] + top.PACKETS_SENT, label="sent %d %s" % (port, stage))


# Resets that must leave every beamlet as the model has it
def quiet_steps(values):
    return {
        20: [top.request("ref reset alone, no loss reported",
                     top.write(top.DOMAIN_RESET, top.bit(REF)),
                     top.read(top.DOMAIN_STATE, value=top.bit(REF), mask=top.bit(REF)),
                     top.write(top.DOMAIN_RESET, 0),
                     top.read(top.DOMAIN_STATE, value=0, mask=top.bit(REF))),
             top.wait_us(40),
             top.request("reference counted as present through its reset",
                     top.read(top.CLOCK_STATUS, value=top.CLOCKS_PRESENT, mask=0x3FF),
                     top.read(top.CLOCK_STICKY, value=0, mask=top.bit(top.REFERENCE) | top.bit(top.PLL0) | top.bit(top.PLL1)))],
        26: [top.request("link_io held, link_clk registers answer, access right after the release",
                     top.write(top.DOMAIN_RESET, top.bit(LINK_IO)),
                     top.read(top.DOMAIN_STATE, value=top.bit(LINK_IO), mask=top.bit(LINK_IO)),
                     top.read(MESH_STATUS[0], value=0, mask=0x7),
                     top.read(MESH_CONTROL[1], value=1, mask=top.ALL),
                     top.write(top.DOMAIN_RESET, 0),
                     top.read(MESH_STATUS[2], value=0, mask=0x7),
                     top.read(top.DIG_STATUS[0], value=top.DIG_HEALTHY, mask=top.DIG_HEALTHY)),
             top.request("link_io out of reset",
                     top.read(top.DOMAIN_STATE, value=0, mask=top.bit(LINK_IO)))],
        32: [top.request("eth_rx[1] held and released",
                     top.write(top.DOMAIN_RESET, top.bit(ETH_RX1)),
                     top.read(top.DOMAIN_STATE, value=top.bit(ETH_RX1), mask=top.bit(ETH_RX1)),
                     top.read(top.PACKETIZER[1] + top.RX_FRAMES),
                     top.write(top.DOMAIN_RESET, 0)),
             top.wait_us(10),
             top.request("eth_rx[1] counters cleared by its reset",
                     top.read(top.DOMAIN_STATE, value=0, mask=top.bit(ETH_RX1)),
                     top.read(top.PACKETIZER[1] + top.RX_FRAMES, value=0, mask=top.ALL),
                     top.read(top.PACKETIZER[1] + top.PACKET_ENABLE[0] - top.PACKETIZER[0], value=1, mask=top.ALL))],
        38: [top.pins("rxc", 2, 0),
             top.wait_us(40),
             top.request("eth_rx_clk[2] stopped in mid-traffic",
                     top.read(top.CLOCK_STATUS, value=0, mask=top.bit(top.RX_CLOCK[2])),
                     top.read(top.DOMAIN_STATE, value=top.bit(ETH_RX2) | top.bit(NO_CLOCK + ETH_RX2),
                          mask=top.bit(ETH_RX2) | top.bit(NO_CLOCK + ETH_RX2)),
                     top.read(top.PLANNED_REGION, top.NO_REGISTER)),
             top.pins("rxc", 2, 1),
             top.wait_us(20),
             top.request("eth_rx[2] back, counters cleared",
                     top.read(top.DOMAIN_STATE, value=0, mask=top.bit(ETH_RX2) | top.bit(NO_CLOCK + ETH_RX2)),
                     top.read(top.PACKETIZER[2] + top.RX_FRAMES, value=0, mask=top.ALL),
                     top.write(top.CLOCK_STICKY, top.bit(top.RX_CLOCK[2])))],
        52: [top.request("eth_rx[0] reset by the host",
                     top.write(top.DOMAIN_RESET, top.bit(ETH_RX0))),
             top.request_once("first request after the eth_rx[0] reset, sent as its reply arrives",
                     top.read(top.DOMAIN_RESET, value=0, mask=top.ALL),
                     top.read(top.DOMAIN_STATE, value=0, mask=top.bit(ETH_RX0)),
                     top.read(top.PACKETIZER[0] + top.RX_FRAMES, label="rx_frames 0 after its domain reset"))],
        64: [top.pins("rxc", 0, 0),
             top.wait_us(30),
             top.pins("rxc", 0, 1),
             top.wait_us(20),
             top.request("eth_rx_clk[0] restarted, first request after its reset",
                     top.read(top.CLOCK_STICKY, value=top.bit(top.RX_CLOCK[0]), mask=top.bit(top.RX_CLOCK[0])),
                     top.read(top.DOMAIN_STATE, value=0, mask=top.bit(ETH_RX0) | top.bit(NO_CLOCK + ETH_RX0)),
                     top.read(top.PACKETIZER[0] + top.RX_FRAMES, label="rx_frames 0 after its reset"),
                     top.write(top.CLOCK_STICKY, top.bit(top.RX_CLOCK[0])))],
        80: [top.discard("bus reset in mid-traffic, the write behind it lost", 40,
                     top.write(top.SCRATCH, 0x5EED0001),
                     top.write(top.DOMAIN_RESET, top.bit(ETH_RX2)),
                     top.write(top.DOMAIN_RESET, top.bit(BUS) | top.bit(ETH_RX2)),
                     top.write(top.SCRATCH, 0x0BAD0BAD)),
             top.request("after the bus reset",
                     top.read(top.DOMAIN_RESET, value=0, mask=top.ALL),
                     top.read(top.DOMAIN_STATE, value=0, mask=0x7FF),
                     top.read(top.SCRATCH, value=0x5EED0001, mask=top.ALL),
                     top.read(MDIO_STATUS, value=0, mask=1),
                     top.read(top.CLOCK_STICKY, value=0, mask=0x3FF)),
             # One access through the link bridge between two bus resets, so
             # that a far side that missed a bus reset is left with a request
             # toggle the bus side no longer has, whatever the number of
             # accesses before the first.
             top.request("one access through the link bridge between the bus resets",
                     top.read(MESH_CONTROL[1], value=1, mask=top.ALL)),
             top.discard("second bus reset, one link bridge access after the first", 40,
                     top.write(top.DOMAIN_RESET, top.bit(BUS))),
             top.request("after the second bus reset",
                     top.read(top.DOMAIN_RESET, value=0, mask=top.ALL),
                     top.read(top.DOMAIN_STATE, value=0, mask=0x7FF),
                     top.read(MESH_CONTROL[1], value=1, mask=top.ALL))],
    }


QUIET_AT = (20, 26, 32, 38, 52, 64, 80)


def rx0_cleared(values, run):
    """Port 0 counts at most the request that reads the counter after its receive reset."""
    count = values.get("rx_frames 0 after its reset")
    if count is None:
        return False, "rx_frames of port 0 not read back after its reset"
    return count <= 1, "rx_frames of port 0 after its clock stop: %d" % count


def rx0_domain_reset_cleared(values, run):
    """The same after the host's own domain reset of eth_rx[0]."""
    count = values.get("rx_frames 0 after its domain reset")
    if count is None:
        return False, "rx_frames of port 0 not read back after its domain reset"
    return count <= 1, "rx_frames of port 0 after its domain reset: %d" % count


# bf and eth_tx: blocks in flight are lost or cut, the rest as the model has them
BF_AT = 60
ETH_TX_AT = 84


def output_steps(values):
    shift = int(values["requant_shift"])
    return {
        BF_AT: [top.request("bf reset in mid-traffic, access right after the release",
                        top.write(top.DOMAIN_RESET, top.bit(BF)),
                        top.read(top.REQUANT_SHIFT, top.IN_RESET),
                        top.read(top.PACKETIZER[1] + top.PACKETS_SENT, top.IN_RESET),
                        top.write(top.DOMAIN_RESET, 0),
                        top.read(top.REQUANT_SHIFT, value=shift, mask=top.ALL),
                        *[top.read(address, value=1, mask=top.ALL) for address in top.PACKET_ENABLE],
                        top.read(top.PACKETIZER[0] + top.UDP_SRC_PORT, value=4001, mask=top.ALL),
                        *[top.read(top.PACKETIZER[port] + top.PACKETS_SENT, value=0, mask=top.ALL) for port in range(3)]),
                top.request("bf out of reset",
                        top.read(top.DOMAIN_STATE, value=0, mask=top.bit(BF)),
                        top.read(top.PACKETIZER[0] + top.PACKETS_DROPPED, value=0, mask=top.ALL))],
        ETH_TX_AT: [top.request("before the eth_tx reset", *[sent(port, "before eth_tx") for port in range(3)]),
                    top.discard("eth_tx held and released in one request, its reply lost with the buffer", 20,
                                top.write(top.DOMAIN_RESET, top.bit(ETH_TX)),
                                top.read(top.DOMAIN_STATE, value=top.bit(ETH_TX), mask=top.bit(ETH_TX)),
                                top.write(top.DOMAIN_RESET, 0)),
                    top.request("first request after the eth_tx reset",
                                top.read(top.DOMAIN_STATE, value=0, mask=top.bit(ETH_TX)),
                                *[sent(port, "after eth_tx") for port in range(3)],
                                top.read(top.PACKETIZER[1] + top.RX_FRAMES, value=1, mask=top.ALL)),
                    top.discard("eth_tx held across requests", 5, top.write(top.DOMAIN_RESET, top.bit(ETH_TX))),
                    top.pins("arp"),
                    top.wait_us(15),
                    top.request("eth_tx released, the reply built after the release",
                                top.write(top.DOMAIN_RESET, 0)),
                    top.request("eth_tx out of reset, ARP requests met by the reset dropped",
                                top.read(top.DOMAIN_STATE, value=0, mask=top.bit(ETH_TX)),
                                *[top.read(top.PACKETIZER[port] + 0x110, value=1, mask=top.ALL) for port in range(3)])],
    }


OUTPUT_AT = (BF_AT, ETH_TX_AT)


def counts_kept(values, run):
    """packets_sent of every port survives an eth_tx reset."""
    details = []
    ok = True
    for port in range(3):
        before, after = values.get("sent %d before eth_tx" % port), values.get("sent %d after eth_tx" % port)
        if before is None or after is None:
            return False, "packets_sent of port %d not read back around the eth_tx reset" % port
        ok = ok and before >= 4 and after >= before
        details.append("%d/%d" % (before, after))
    return ok, "packets_sent before and after the eth_tx reset: " + ", ".join(details)


# Digitizer ports: a domain_reset of dig[0], then dig_clk[1] stopped for 20 us
DIG0_AT = 24
DIG1_STOP_AT = 66
DIG1_STOP_US = 20
LOCAL_SOURCE = 0x08020
RELOCK_BLOCKS = 13


def local_source(stage):
    return [top.read(top.DIG_STATUS[0], label="dig_status 0 %s" % stage),
            top.read(top.DIG_COUNT_BSN_ERRORS[0], label="count_bsn_errors 0 %s" % stage),
            top.read(LOCAL_SOURCE, label="source_status 1 %s" % stage),
            top.read(LOCAL_SOURCE + 0x08, label="blocks_void 1 %s" % stage),
            top.read(LOCAL_SOURCE + 0x18, label="alignment_drops 1 %s" % stage)]


def digitizer_steps(values):
    return {
        DIG0_AT: [top.request("dig[0] held and released in mid-traffic",
                          top.read(DIG_FRAMES[0], label="frames 0 before"),
                          top.write(top.DOMAIN_RESET, top.bit(DIG0)),
                          top.read(top.DOMAIN_STATE, value=top.bit(DIG0), mask=top.bit(DIG0)),
                          top.read(top.DIG_CONTROL[0], value=0, mask=top.ALL),
                          top.write(top.DOMAIN_RESET, 0),
                          top.read(top.DIG_CONTROL[0], value=0, mask=top.ALL),
                          top.read(DIG_FRAMES[0], label="frames 0 after"))],
        40: [top.request("local source after the dig[0] reset", *local_source("at 40"))],
        52: [top.request("local source later", *local_source("at 52"))],
        64: [top.request("local source later still", *local_source("at 64"))],
        DIG1_STOP_AT: [top.request("before dig_clk[1] stops", top.read(DIG_FRAMES[1], label="frames 1 before")),
                       top.pins("dig", 1, 0),
                       top.wait_us(DIG1_STOP_US),
                       top.pins("dig", 1, 1),
                       top.wait_us(20),
                       top.request("dig_clk[1] back after a stop in mid-traffic",
                               top.read(top.CLOCK_STICKY, value=top.bit(top.DIG_CLOCK[1]), mask=top.bit(top.DIG_CLOCK[1])),
                               top.read(top.DOMAIN_STATE, value=0, mask=top.bit(DIG1) | top.bit(NO_CLOCK + DIG1)),
                               top.write(top.CLOCK_STICKY, top.bit(top.DIG_CLOCK[1])),
                               top.read(DIG_FRAMES[1], label="frames 1 after"))],
        124: [top.dig_healthy()],
    }


DIGITIZER_AT = (DIG0_AT, 40, 52, 64, DIG1_STOP_AT, 124)


def frames_kept(values, run):
    """The frame counter of port 0 lives in link_clk and survives the dig[0] reset."""
    before, after = values.get("frames 0 before"), values.get("frames 0 after")
    if before is None or after is None:
        return False, "frames of port 0 not read back around its reset"
    return before >= 20 and before <= after <= before + 2, "port 0 frames %d before its reset, %d after" % (
        before, after)


# link_clk: timing, digitizer link side, scatter and reorder write side
LINK_AT = 56


def link_sync_offset():
    return (LINK_AT // 16 + 1) * 16


def link_steps(values):
    sync = (int(values["sync_bsn"], 16) + link_sync_offset()) & (2 ** 64 - 1)
    return {
        LINK_AT: [top.request("link reset in mid-traffic, access right after the release",
                          top.write(top.DOMAIN_RESET, top.bit(LINK)),
                          top.read(top.BLOCKS_PER_SYNC, top.IN_RESET),
                          top.read(top.DIG_STATUS[0], top.IN_RESET),
                          top.write(top.DOMAIN_RESET, 0),
                          top.read(top.BLOCKS_PER_SYNC, value=16, mask=top.ALL),
                          top.read(top.DEADLINE, value=32, mask=top.ALL),
                          top.read(top.TIMING_STATUS, value=0, mask=1),
                          *[top.read(top.DIG_CONTROL[port], value=port, mask=top.ALL) for port in range(2)],
                          *[top.read(address, value=1, mask=top.ALL) for address in MESH_CONTROL],
                          top.read(top.BLOCKS_ACCEPTED + 0x20, value=0, mask=top.ALL),
                          top.read(TABLE_VERSION, value=0, mask=top.ALL),
                          top.read(WEIGHT_CONTROL, value=6, mask=0x7)),
                  top.request("timing loaded again",
                          top.write(top.NEXT_SYNC_BSN_LOW, sync & top.ALL),
                          top.write(top.NEXT_SYNC_BSN_HIGH, sync >> 32),
                          top.read(top.TIMING_STATUS, value=2, mask=3))],
        link_sync_offset() + 4: [top.request("timing valid again",
                                         top.read(top.TIMING_STATUS, value=1, mask=1))],
        link_sync_offset() + 40: [top.dig_healthy(top.read(SOURCE_STATUS + 0x20, value=1, mask=1))],
    }


LINK_STEPS_AT = (LINK_AT, link_sync_offset() + 4, link_sync_offset() + 40)


# Node reset: every register back to its reset value, weights and tables kept
NODE_AT = 56
NODE_RELOCK_BLOCKS = 150


def node_sync_offset():
    return ((NODE_AT + NODE_RELOCK_BLOCKS) // 16 + 2) * 16


def node_steps(values):
    station = model.Station(model.load_scenario(str(top.CASES / "top_resets_node.json")))
    sync = station.at(node_sync_offset())
    setup = [item for item in register_schedule(station) if item.purpose in ("timing", "packet header")]
    commands = []
    for item in setup:
        for opcode, address, data in item.commands:
            if address in (top.NEXT_SYNC_BSN_LOW, top.NEXT_SYNC_BSN_HIGH):
                continue
            commands.append(top.read(address) if opcode == packets.OPCODE_READ else top.write(address, data))
    readbacks = [item for item in commands if item["opcode"] == packets.OPCODE_READ]
    writes = [item for item in commands if item["opcode"] == packets.OPCODE_WRITE]
    return {
        NODE_AT: [top.discard("node reset in mid-traffic", 50,
                          top.write(top.SCRATCH, 0x5EED0002),
                          top.write(top.DOMAIN_RESET, top.bit(NODE_RESET))),
                  top.ping("first reply after the node reset", top.read(top.DESIGN_ID, value=top.DESIGN_ID_VALUE, mask=top.ALL)),
                  top.request("registers at their reset values, weights and table kept",
                          top.read(top.SCRATCH, value=0, mask=top.ALL),
                          top.read(top.DOMAIN_RESET, value=0, mask=top.ALL),
                          top.read(top.BLOCKS_PER_SYNC, value=156250, mask=top.ALL),
                          top.read(top.TIMING_STATUS, value=0, mask=1),
                          *[top.read(address, value=0, mask=top.ALL) for address in top.PACKET_ENABLE],
                          top.read(top.PACKETIZER[0] + top.PACKETS_SENT, value=0, mask=top.ALL),
                          top.read(WEIGHT_CONTROL, value=4, mask=0x5),
                          top.read(TABLE_VERSION, value=0, mask=top.ALL),
                          *[top.read(address, value=1, mask=top.ALL) for address in MESH_CONTROL]),
                  top.request("setup again", *writes[:60]),
                  top.request("setup again, rest", *writes[60:], *readbacks),
                  top.request("timing loaded again",
                          top.write(top.NEXT_SYNC_BSN_LOW, sync & top.ALL),
                          top.write(top.NEXT_SYNC_BSN_HIGH, sync >> 32))],
        node_sync_offset() + 40: [top.dig_healthy()],
    }


NODE_STEPS_AT = (NODE_AT, node_sync_offset() + 40)


def during(builder, offsets):
    return [(offset, (lambda offset: lambda values: builder(values)[offset])(offset)) for offset in offsets]


# Expected beamlets
#
# A plan gives, for every block that may leave the node, the missing masks
# and sync flags it may carry (the first of each is the primary outcome) and
# whether it may be absent. Blocks outside the plan must not be sent.
def baseline_plan(station):
    plan = {}
    for bsn, port, sync, missing, _ in station.expected_blocks():
        plan[bsn] = {"masks": [missing], "syncs": [sync], "optional": False}
    return plan


def mask_flags(mask):
    return [not mask >> source & 1 for source in range(model.NODES)]


def write_plan(station, expected, plan, cuts=(), breaks=(), variants=()):
    expected = Path(expected)
    port_files = [open(expected / ("port%d.hex" % port), "w") for port in range(3)]
    counts = [0, 0, 0]
    header_select = station.settings["header_select"]
    with open(expected / "beamlets.txt", "w") as index, open(expected / "alternatives.txt", "w") as others:
        for bsn in sorted(plan, key=lambda value: (value - station.sync_bsn) & model.BSN_MASK):
            entry = plan[bsn]
            port = model.beamlet_port(bsn)
            frames = {}
            for mask in entry["masks"]:
                payload = arith.beamlet_payload(station.beamlets(bsn, mask_flags(mask)))
                for sync in entry["syncs"]:
                    frames[int(sync) << 8 | mask] = packets.beamlet_frame(
                        station.header_registers(port), bsn, station.node, sync, mask, counts[port], payload,
                        header_select)
            counts[port] += 1
            primary = int(entry["syncs"][0]) << 8 | entry["masks"][0]
            port_files[port].write(frames[primary].hex() + "\n")
            index.write("%016x %d %d %x%s\n" % (bsn, port, int(entry["syncs"][0]), entry["masks"][0],
                                                 " optional" if entry["optional"] else ""))
            for key, frame in frames.items():
                if key != primary:
                    others.write("%016x %x %s\n" % (bsn, key, frame.hex()))
    for handle in port_files:
        handle.close()

    settings = json.loads((expected / "settings.json").read_text())
    settings["identification"] = "sequence"
    settings["identification_breaks"] = [list(item) for item in breaks]
    settings["cut_frames"] = [list(item) for item in cuts]
    (expected / "settings.json").write_text(json.dumps(settings, indent=1))
    (expected / "reset_variants.json").write_text(json.dumps(
        [{"name": name, "first": first, "last": last,
          "outcomes": [{"%x" % bsn: mask for bsn, mask in outcome.items()} for outcome in outcomes]}
         for name, first, last, outcomes in variants], indent=0))


def output_window(station, plan, issued, name, ended=None):
    """Blocks that a bf, eth_tx or node reset held from local block `issued` may lose or cut.

    Block n is read in local block n + D and its frame is on the wire until
    about n + D + 1 + FRAME_BLOCKS. The reset starts early in block `issued`
    and has ended within SETTLE_BLOCKS of block `ended`, and reads resume
    with the first block that starts after it. So blocks issued - D -
    FRAME_BLOCKS - 1 to ended - D + SETTLE_BLOCKS may be absent, and each
    port may carry one frame ended with a bad FCS and one jump of its
    identification there.
    """
    ended = issued if ended is None else ended
    first = station.at(issued - station.deadline - FRAME_BLOCKS - 1)
    last = station.at(ended - station.deadline + SETTLE_BLOCKS)
    for bsn in list(plan):
        if (bsn - first) & model.BSN_MASK <= (last - first) & model.BSN_MASK:
            plan[bsn]["optional"] = True
    cuts = [(port, first, last, 1) for port in range(3)]
    breaks = [(port, first, last) for port in range(3)]
    return cuts, breaks


def local_variants(station, port, first, last):
    """Local presence under every outcome that a digitizer reset over blocks first..last allows.

    A frame on the lanes when the port's capture goes into reset ends bad and
    counts at its place (crc), and a frame that the lanes miss while they
    lock again is lost whole (drop). The blocks hit form one run: the first
    and the last of it may be either, every block between them is lost.
    """
    events = station.digitizer_events[(station.node, port)]
    saved = copy.deepcopy(events)
    runs = [{}]
    for start in range(first, last + 1):
        for end in range(start, last + 1):
            for head in ("crc", "drop"):
                for tail in (("crc", "drop") if end > start else (head,)):
                    run = {offset: "drop" for offset in range(start + 1, end)}
                    run[start] = head
                    run[end] = tail
                    runs.append(run)
    outcomes = []
    try:
        for run in runs:
            for offset, kind in run.items():
                events[station.at(offset)][0] = kind
            outcomes.append(station.source_present()[station.node])
            for bsn, value in saved.items():
                events[bsn] = list(value)
    finally:
        for bsn, value in saved.items():
            events[bsn] = list(value)
    return outcomes


def add_variants(station, plan, outcomes, first, last, name):
    """Allow every outcome's mask on the blocks from `first` to `last`; returns the variant record."""
    local = 1 << station.node
    records = []
    for present in outcomes:
        record = {}
        for bsn, entry in plan.items():
            offset = (bsn - station.sync_bsn) & model.BSN_MASK
            if not first <= offset <= last:
                continue
            mask = entry["masks"][0] & ~local | (0 if present[bsn] else local)
            record[bsn] = mask
            if mask not in entry["masks"]:
                entry["masks"].append(mask)
        if record not in records:
            records.append(record)
    return (name, first, last, records)


def observed_masks(run):
    """Missing mask of every good beamlet frame captured, by BSN."""
    masks = {}
    for port in range(3):
        path = run / "capture" / ("port%d.hex" % port)
        if not path.exists():
            continue
        for text in path.read_text().splitlines():
            frame = bytes.fromhex(text.strip()) if text.strip() else b""
            if frame.startswith(bytes.fromhex("55555555555555d5")):
                frame = frame[8:]
            if len(frame) != packets.BEAMLET_FRAME_BYTES + 4:
                continue
            offset = packets.FIELD_OFFSETS["app_bsn"][0]
            bsn = int.from_bytes(frame[offset:offset + 8], "big")
            masks[bsn] = frame[packets.FIELD_OFFSETS["app_missing"][0]]
    return masks


def one_outcome(values, run):
    """The frames of each reset window follow one single outcome of those the model allows."""
    path = run / "expected" / "reset_variants.json"
    if not path.exists():
        return False, "no reset variants written"
    observed = observed_masks(run)
    details = []
    ok = True
    for group in json.loads(path.read_text()):
        matching = []
        for index, outcome in enumerate(group["outcomes"]):
            if all(observed.get(int(bsn, 16), mask) == mask for bsn, mask in outcome.items()):
                matching.append(index)
        ok = ok and bool(matching)
        details.append("%s: outcomes %s of %d match" % (group["name"], ",".join(str(index) for index in matching)
                                                          or "none", len(group["outcomes"])))
    return ok, "reset outcomes: " + "; ".join(details)


def adjust_output(run, station):
    plan = baseline_plan(station)
    cuts, breaks = [], []
    for issued, ended, name in ((BF_AT, BF_AT, "bf"), (ETH_TX_AT, ETH_TX_AT, "eth_tx"),
                                (ETH_TX_AT + 3, ETH_TX_AT + 7, "eth_tx held")):
        more_cuts, more_breaks = output_window(station, plan, issued, name, ended)
        cuts += more_cuts
        breaks += more_breaks
    write_plan(station, run / "expected", plan, cuts, breaks)


def digitizer_window(issued, stop_us=0.0):
    """Local blocks whose digitizer frames a reset issued in block `issued` may hit.

    The frame of block n is on the lanes from local n + 1.10 to n + 1.92.
    The reset starts early in block `issued`, so the frame of the block
    before may be cut. The capture comes back after the clock restart, the
    supervisor's detection (at most 13 us) and the start-up sequence (5.4
    us). Each lane then searches its comma from whatever bit offset the
    gearbox restarts at, slipping one bit after 512 characters without one,
    so locking can take nine slips and four commas, 4,640 characters or
    RELOCK_BLOCKS blocks, and every frame in that time is lost.
    """
    return issued - 1, issued + 1 + int((stop_us + 13.0 + 5.4) / 6.4 + 0.999) + RELOCK_BLOCKS


def adjust_digitizer(run, station):
    plan = baseline_plan(station)
    first0, last0 = digitizer_window(DIG0_AT)
    first1, last1 = digitizer_window(DIG1_STOP_AT, DIG1_STOP_US)
    groups = [add_variants(station, plan, local_variants(station, 0, first0, last0), first0, first1 - 1,
                           "dig[0] reset at block %d" % DIG0_AT),
              add_variants(station, plan, local_variants(station, 1, first1, last1), first1, station.blocks - 1,
                           "dig_clk[1] stop at block %d" % DIG1_STOP_AT)]
    write_plan(station, run / "expected", plan, variants=groups)


def resume_plan(station, plan, issued, sync_offset, cleared):
    """Blocks around a reset that loses the timing, loaded again for the sync at `sync_offset`.

    Blocks read before the reset are sent, the block in the read when it
    lands may be lost, and no block is read until the timing is valid again.
    The first block read then is sync_offset - D. Blocks up to the sync
    arrived while the write side was closed, so they carry every source
    missing, and their sync flag is open because the sync history was
    lost. The local source is aligned again at the sync, or at the one after
    if its port needs a whole interval first.
    """
    deadline = station.deadline
    first_read = sync_offset - deadline
    for bsn in list(plan):
        offset = (bsn - station.sync_bsn) & model.BSN_MASK
        if offset < issued - deadline:
            continue
        if offset <= issued - deadline + SETTLE_BLOCKS:
            plan[bsn]["optional"] = True
        elif offset < first_read:
            del plan[bsn]
        elif offset < sync_offset:
            plan[bsn] = {"masks": [0xF], "syncs": [False, True], "optional": False}
    late = {}
    for bsn in plan:
        offset = (bsn - station.sync_bsn) & model.BSN_MASK
        late[bsn] = not sync_offset <= offset < sync_offset + station.blocks_per_sync
    on_time = {bsn: True for bsn in plan}
    group = add_variants(station, plan, [on_time, late], sync_offset, station.blocks - 1,
                         "local source after the %s reset" % cleared)
    breaks_from = station.at(issued - deadline - FRAME_BLOCKS - 1)
    breaks = [(port, breaks_from, station.at(first_read)) for port in range(3)]
    return group, breaks


def adjust_link(run, station):
    plan = baseline_plan(station)
    group, breaks = resume_plan(station, plan, LINK_AT, link_sync_offset(), "link")
    write_plan(station, run / "expected", plan, breaks=breaks, variants=[group])


def adjust_node(run, station):
    plan = baseline_plan(station)
    cuts, _ = output_window(station, plan, NODE_AT, "node")
    group, breaks = resume_plan(station, plan, NODE_AT, node_sync_offset(), "node")
    write_plan(station, run / "expected", plan, cuts, breaks, [group])


def tests(module):
    """The reset tests, built with run_top's Test class."""
    global top
    top = module
    Test = module.Test
    return [
        Test("top_resets_quiet", "top_resets", ("ci", "long"), during=during(quiet_steps, QUIET_AT),
             derived=[rx0_cleared, rx0_domain_reset_cleared]),
        Test("top_resets_output", "top_resets", ("ci", "long"), during=during(output_steps, OUTPUT_AT),
             derived=[counts_kept], adjust=adjust_output, slack=0),
        Test("top_resets_digitizer", "top_resets_digitizer", ("ci", "long"), during=during(digitizer_steps, DIGITIZER_AT),
             derived=[frames_kept, one_outcome], adjust=adjust_digitizer, slack=0),
        Test("top_resets_link", "top_resets", ("long",), during=during(link_steps, LINK_STEPS_AT),
             derived=[one_outcome], adjust=adjust_link, slack=0),
        Test("top_resets_node", "top_resets_node", ("long",), during=during(node_steps, NODE_STEPS_AT),
             derived=[one_outcome], adjust=adjust_node, slack=0),
    ]
