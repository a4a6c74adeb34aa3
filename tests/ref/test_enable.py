import os

import pytest

from noderef import packets
from noderef import registers as reg
from noderef.compare import read_frames
from noderef.station import ScenarioError, Station
from noderef.stimulus import register_schedule, write_outputs

SYNC_BSN = 3000
DEADLINE = 32


def _config(**changes):
    config = {"node": 1, "sync_bsn": SYNC_BSN, "blocks_per_sync": 8, "intervals": 3, "deadline": DEADLINE,
              "readback": True}
    config.update(changes)
    return config


def _sent(model):
    return [(bsn - SYNC_BSN, port) for bsn, port, _, _, _ in model.expected_blocks()]


def _enable_commands(requests):
    found = []
    for request in requests:
        for (opcode, address, data), result in zip(request.commands, request.results):
            if (address - reg.PACKETIZER_BASE) % reg.PACKETIZER_STRIDE == reg.PACKETIZER_ENABLE:
                port = (address - reg.PACKETIZER_BASE) // reg.PACKETIZER_STRIDE
                found.append((request.earliest, request.latest, opcode, port, data, result))
    return found


def test_setup_enables_every_port():
    model = Station(_config())
    assert _sent(model) == [(offset, (SYNC_BSN + offset) % 3) for offset in range(24)]
    writes = [item for item in _enable_commands(register_schedule(model)) if item[2] == packets.OPCODE_WRITE]
    assert [(item[0], item[3], item[4]) for item in writes] == [(0, 0, 1), (0, 1, 1), (0, 2, 1)]


def test_port_disabled_from_reset_sends_nothing():
    model = Station(_config(enabled_ports=[0, 2]))
    sent = _sent(model)
    assert all(port != 1 for _, port in sent)
    assert len(sent) == 16
    found = _enable_commands(register_schedule(model))
    assert [item[3] for item in found if item[2] == packets.OPCODE_WRITE] == [0, 2]
    reads = [(item[3], item[5]) for item in found if item[2] == packets.OPCODE_READ]
    assert reads == [(0, (reg.STATUS_OK, 1, 0xFFFFFFFF)), (1, (reg.STATUS_OK, 0, 0xFFFFFFFF)),
                     (2, (reg.STATUS_OK, 1, 0xFFFFFFFF))]


def test_port_enabled_later_starts_at_its_block():
    # block 3003 is offset 3 and goes to port 0 (3003 = 3 x 1001)
    model = Station(_config(enabled_ports=[1, 2], packet_enable=[{"port": 0, "at": 3, "value": 1}]))
    port0 = [offset for offset, port in _sent(model) if port == 0]
    assert port0 == list(range(3, 24, 3))
    assert len([1 for _, port in _sent(model) if port != 0]) == 16
    timed = [item for item in _enable_commands(register_schedule(model)) if item[0] != 0]
    assert timed == [(SYNC_BSN + 3 + DEADLINE - 2, SYNC_BSN + 3 + DEADLINE - 2, packets.OPCODE_WRITE, 0, 1,
                      (reg.STATUS_OK, 1, 0xFFFFFFFF))]


def test_clear_keeps_the_block_already_started():
    model = Station(_config(packet_enable=[{"port": 2, "at": 11, "value": 0}]))
    port2 = [offset for offset, port in _sent(model) if port == 2]
    assert port2 == [2, 5, 8]
    earliest, latest = [item[:2] for item in _enable_commands(register_schedule(model)) if item[0] != 0][0]
    # the write lands after block 8 of the port has started at local BSN 8 + D
    assert earliest > SYNC_BSN + 8 + DEADLINE
    assert latest < SYNC_BSN + 11 + DEADLINE


def test_enable_off_and_on_again():
    model = Station(_config(packet_enable=[{"port": 1, "at": 4, "value": 0}, {"port": 1, "at": 16, "value": 1}]))
    port1 = [offset for offset, port in _sent(model) if port == 1]
    assert port1 == [1, 16, 19, 22]


def test_enable_write_checked():
    with pytest.raises(ScenarioError):
        Station(_config(packet_enable=[{"port": 1, "at": 3, "value": 1}]))
    with pytest.raises(ScenarioError):
        Station(_config(packet_enable=[{"port": 0, "at": 3, "value": 2}]))
    with pytest.raises(ScenarioError):
        Station(_config(packet_enable=[{"port": 0, "at": 24, "value": 0}]))
    with pytest.raises(ScenarioError):
        Station(_config(enabled_ports=[3]))


def test_identification_counts_sent_frames_only(tmp_path):
    model = Station(_config(intervals=2, enabled_ports=[0, 1], packet_enable=[{"port": 2, "at": 8, "value": 1}]))
    write_outputs(model, str(tmp_path), lanes=False)
    frames = read_frames(os.path.join(str(tmp_path), "expected", "port2.hex"))
    offset = packets.FIELD_OFFSETS["ip_identification"][0]
    bsn_offset = packets.FIELD_OFFSETS["app_bsn"][0]
    assert [int.from_bytes(frame[offset:offset + 2], "big") for frame in frames] == [0, 1, 2]
    assert [int.from_bytes(frame[bsn_offset:bsn_offset + 8], "big") - SYNC_BSN for frame in frames] == [8, 11, 14]
