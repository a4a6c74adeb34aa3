import json
import os

import pytest

from noderef import four_nodes
from noderef.compare import compare
from noderef.four_nodes import EITHER, MISSING, PRESENT, FourNodes, check_windows, link_of, start_sync
from noderef.station import ScenarioError, load_scenario

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")


def _config(**changes):
    config = {
        "name": "unit",
        "sync_bsn": 0x1000,
        "blocks_per_sync": 4,
        "intervals": 8,
        "deadline": 8,
        "weights": [],
        "tables": [],
        "faults": [],
        "windows": {"loss": [1, 1], "start_syncs": 1, "rejoin_syncs": 1, "reboot_syncs": 1, "bit_error": [1, 1]},
    }
    config.update(changes)
    return config


def _states(four, node, source):
    return four.state[(node, source)]


def test_numbering_rule():
    assert [link_of(0, peer) for peer in (1, 2, 3)] == [0, 1, 2]
    assert link_of(3, 0) == 0
    assert link_of(1, 0) == 2


def test_start_sync_is_the_next_pps():
    assert start_sync(3, 8) == 8
    assert start_sync(8, 8) == 16
    assert start_sync(17, 8) == 24


def test_normal_run_peers_join_at_the_first_sync_at_the_latest_after_one_interval():
    four = FourNodes(_config())
    states = _states(four, 0, 1)
    assert states[:4] == [EITHER] * 4
    assert states[4:] == [PRESENT] * 28
    assert _states(four, 0, 0) == [PRESENT] * 32


def test_cut_loses_both_directions_of_the_pair_only():
    four = FourNodes(_config(faults=[{"type": "cut", "from": 0, "to": 1, "at": 10, "until": 13}]))
    for node, source in ((0, 1), (1, 0)):
        states = _states(four, node, source)
        assert states[9:12] == [EITHER] * 3
        assert states[12:16] == [MISSING] * 4
        assert states[16:20] == [EITHER] * 4
        assert states[20:] == [PRESENT] * 12
    assert _states(four, 0, 2)[4:] == [PRESENT] * 28
    assert _states(four, 2, 3)[4:] == [PRESENT] * 28


def test_mesh_bit_error_window_expects_exactly_one_block():
    four = FourNodes(_config(faults=[{"type": "mesh_bit_error", "from": 1, "to": 2, "at": 20}]))
    assert _states(four, 2, 1)[19:22] == [EITHER] * 3
    assert _states(four, 1, 2)[19:22] == [PRESENT] * 3
    kinds = [window.kind for window in four.window_list[2] if window.source == 1]
    assert "single" in kinds


def test_table_version_mismatch_flags_both_ways():
    four = FourNodes(_config(tables=[{"version": 1, "at": 12, "shuffle_seed": 3}],
                             nodes={"2": {"tables": [{"version": 1, "at": 20, "shuffle_seed": 3}]}}))
    assert _states(four, 0, 2)[12:20] == [MISSING] * 8
    assert _states(four, 2, 0)[12:20] == [MISSING] * 8
    assert _states(four, 0, 2)[20:] == [PRESENT] * 12
    assert _states(four, 0, 1)[12:20] == [PRESENT] * 8


def test_late_node_any_outcome_before_its_host_start():
    four = FourNodes(_config(intervals=10, start={"3": {"power_at": 5, "configure_at": 9}}))
    assert four.start[3] == 12
    assert four.optional_from[3] == 8
    blocks = dict(four.output_blocks(3))
    assert 0 in blocks and blocks[0] and blocks[8] and blocks[11] and not blocks[12]
    assert four.allowed_masks(3, 2, True) == [15]
    assert len(four.allowed_masks(3, 9, True)) == 16
    assert _states(four, 0, 3)[:8] == [MISSING] * 8


def test_reboot_stops_the_node_and_its_peers_rejoin():
    four = FourNodes(_config(intervals=10, faults=[{"type": "reboot", "node": 3, "at": 20}]))
    offsets = [offset for offset, _ in four.output_blocks(3)]
    assert max(offsets) == 20 - 8 + 1
    states = _states(four, 0, 3)
    assert states[21] is EITHER and states[22] is MISSING and states[24] is EITHER and states[28] is PRESENT
    assert not [window for window in four.window_list[3] if window.kind == "loss"]


def test_loss_window_must_not_reach_the_rejoin():
    with pytest.raises(ScenarioError):
        FourNodes(_config(windows={"loss": [3, 3], "rejoin_syncs": 1},
                          faults=[{"type": "cut", "from": 0, "to": 1, "at": 10, "until": 11}]))


def _windows(tmp_path, windows):
    (tmp_path / "windows.json").write_text(json.dumps(windows))
    (tmp_path / "settings.json").write_text(json.dumps({"first_bsn": 0, "blocks_per_sync": 4}))
    return str(tmp_path)


def test_rejoin_window_accepts_a_sync_and_refuses_other_blocks(tmp_path):
    path = _windows(tmp_path, [{"kind": "rejoin", "source": 1, "first": 4, "last": 11, "reason": "r", "skip": []}])
    at_sync = {bsn: 0 if bsn >= 8 else 2 for bsn in range(4, 12)}
    assert all(ok for ok, _, _ in check_windows(path, at_sync))
    planted = {bsn: 0 if bsn >= 9 else 2 for bsn in range(4, 12)}
    assert not any(ok for ok, _, _ in check_windows(path, planted))
    flapping = {bsn: 2 if bsn == 10 else (0 if bsn >= 8 else 2) for bsn in range(4, 12)}
    assert not any(ok for ok, _, _ in check_windows(path, flapping))


def test_rejoin_at_a_void_sync_block_is_accepted(tmp_path):
    path = _windows(tmp_path, [{"kind": "rejoin", "source": 1, "first": 4, "last": 11, "reason": "r", "skip": [8]}])
    observed = {bsn: 0 if bsn >= 9 else 2 for bsn in range(4, 12)}
    assert all(ok for ok, _, _ in check_windows(path, observed))


def test_loss_and_single_windows(tmp_path):
    path = _windows(tmp_path, [{"kind": "loss", "source": 2, "first": 0, "last": 5, "reason": "c", "skip": []},
                               {"kind": "single", "source": 3, "first": 0, "last": 5, "reason": "e", "skip": []}])
    good = {0: 0, 1: 0, 2: 4 | 8, 3: 4, 4: 4, 5: 4}
    assert [ok for ok, _, _ in check_windows(path, good)] == [True, True]
    bad = {0: 0, 1: 4 | 8, 2: 0, 3: 4 | 8, 4: 4, 5: 4}
    assert [ok for ok, _, _ in check_windows(path, bad)] == [False, False]


def test_reference_loss_drops_blocks_in_flight_and_resumes_like_a_link_reset():
    windows = {"loss": [1, 1], "start_syncs": 1, "rejoin_syncs": 1, "reboot_syncs": 1, "bit_error": [1, 1],
               "reset_syncs": {"link_io": 1, "link": 1, "reference": 2}}
    four = FourNodes(_config(intervals=12, windows=windows,
                             faults=[{"type": "reference_loss", "node": 2, "at": 20, "until": 22}]))
    sent = dict(four.output_blocks(2))
    # blocks 10 and 11 were formed before the loss, block 12 is read as it bites
    assert not sent[9] and sent[10] and sent[11] and sent[12] and sent[13]
    assert four._resume_of(2, 10) == "cut" and four._resume_of(2, 12) == "read" and four._resume_of(2, 13) == "span"
    assert four.allowed_masks(2, 10, True) == [four.primary_mask(2, 10)]
    assert four.allowed_masks(2, 13, True) == [15]
    assert [window.kind for window in four.window_list[2] if window.kind == "resume"] == ["resume"]
    states = _states(four, 0, 2)
    assert states[19] is EITHER and states[23] is MISSING and states[24] is EITHER and states[32] is PRESENT
    assert set(_states(four, 0, 1)[16:40]) == {PRESENT} and set(_states(four, 0, 0)[16:40]) == {PRESENT}
    assert four.identification_breaks(2) == [(port, four.at(9), four.at(31)) for port in range(3)]
    assert four.identification_breaks(0) == []


def test_reference_losses_of_one_node_follow_each_other():
    faults = [{"type": "reference_loss", "node": 1, "at": 20, "until": 22},
              {"type": "reference_loss", "node": 1, "at": 21, "until": 23}]
    with pytest.raises(ScenarioError):
        FourNodes(_config(intervals=12, faults=faults))
    faults = [{"type": "reference_loss", "node": 1, "at": 20, "until": 22},
              {"type": "domain_reset", "node": 1, "domain": "link", "at": 40, "until": 41}]
    with pytest.raises(ScenarioError):
        FourNodes(_config(intervals=16, faults=faults))


def test_station_scenarios_build(tmp_path):
    for name in ("station_errors", "station_cut", "station_reboot", "station_out_of_step", "station_skew",
                 "station_normal", "station_reset_link", "station_reference_loss", "station_reference_loss_twice"):
        four = FourNodes(load_scenario(os.path.join(CASES, "%s.json" % name)))
        assert four.blocks > 0


def test_alternative_outcome_is_accepted_by_the_comparer(tmp_path):
    four = FourNodes(_config(intervals=2))
    four_nodes.write_station(four, str(tmp_path))
    expected = tmp_path / "node0" / "expected"
    capture = tmp_path / "capture"
    capture.mkdir()
    alternatives = {}
    for line in (expected / "alternatives.txt").read_text().splitlines():
        bsn, mask, frame = line.split()
        alternatives.setdefault(bsn, {})[int(mask, 16)] = frame
    primary = (expected / "beamlets.txt").read_text().splitlines()
    ports = {0: [], 1: [], 2: []}
    frames = {port: (expected / ("port%d.hex" % port)).read_text().split() for port in range(3)}
    counters = [0, 0, 0]
    for line in primary:
        bsn, port = line.split()[0], int(line.split()[1])
        frame = frames[port][counters[port]]
        counters[port] += 1
        # peers present as soon as allowed
        if bsn in alternatives and 0 in alternatives[bsn]:
            frame = alternatives[bsn][0]
        ports[port].append(frame)
    for port in range(3):
        (capture / ("port%d.hex" % port)).write_text("\n".join(ports[port]) + "\n")
    (expected / "replies.jsonl").write_text("")
    (expected / "arp.txt").write_text("")
    report = compare(str(expected), str(capture))
    assert report.failed == 0
    assert all(mask == 0 for bsn, mask in report.observed.items() if (bsn - 0x1000) >= 4)


def _capture_of(expected, capture, drop=(), identification_gap=False, flip_sync=()):
    frames = {port: (expected / ("port%d.hex" % port)).read_text().split() for port in range(3)}
    lines = [line.split() for line in (expected / "beamlets.txt").read_text().splitlines()]
    counters = [0, 0, 0]
    ports = {0: [], 1: [], 2: []}
    identifications = [100, 200, 300]
    for fields in lines:
        bsn, port = fields[0], int(fields[1])
        frame = frames[port][counters[port]]
        counters[port] += 1
        if bsn in drop:
            if identification_gap:
                identifications[port] += 1
            continue
        from noderef.compare import FLAGS_OFFSET, with_identification
        frame = bytearray.fromhex(frame)
        if bsn in flip_sync:
            frame[FLAGS_OFFSET] ^= 1
        ports[port].append(with_identification(bytes(frame), identifications[port]).hex())
        identifications[port] += 1
    capture.mkdir(exist_ok=True)
    for port in range(3):
        (capture / ("port%d.hex" % port)).write_text("\n".join(ports[port]) + "\n")


def test_optional_blocks_may_be_absent_and_leave_no_identification_gap(tmp_path):
    four = FourNodes(_config(intervals=6, faults=[{"type": "reboot", "node": 0, "at": 20}]))
    four_nodes.write_station(four, str(tmp_path))
    expected = tmp_path / "node0" / "expected"
    (expected / "replies.jsonl").write_text("")
    (expected / "arp.txt").write_text("")
    lines = [line.split() for line in (expected / "beamlets.txt").read_text().splitlines()]
    optional = [fields[0] for fields in lines if fields[4:] == ["optional"]]
    required = [fields[0] for fields in lines if fields[4:] != ["optional"]]
    assert optional
    _capture_of(expected, tmp_path / "a", drop=optional[:1])
    assert compare(str(expected), str(tmp_path / "a")).failed == 0
    _capture_of(expected, tmp_path / "b", drop=optional[:1], identification_gap=True)
    assert compare(str(expected), str(tmp_path / "b")).failed > 0
    _capture_of(expected, tmp_path / "c", drop=required[-1:])
    assert compare(str(expected), str(tmp_path / "c")).failed == 1


def test_blocks_read_after_a_timing_load_follow_the_numbering(tmp_path):
    windows = {"loss": [1, 1], "start_syncs": 1, "rejoin_syncs": 1, "reboot_syncs": 1, "bit_error": [1, 1],
               "reset_syncs": {"link_io": 1, "link": 1, "reference": 2}}
    four = FourNodes(_config(intervals=12, windows=windows, start={"3": {"power_at": 5, "configure_at": 9}},
                             faults=[{"type": "reference_loss", "node": 2, "at": 20, "until": 22}]))
    four_nodes.write_station(four, str(tmp_path))

    # one sync flag per block, the station's
    for node in range(4):
        expected = tmp_path / ("node%d" % node) / "expected"
        for line in (expected / "alternatives.txt").read_text().splitlines():
            bsn, key, _ = line.split()
            assert int(key, 16) >> 8 == int(four.stations[node].is_sync(int(bsn, 16)))

    # Node 2 reads blocks 16 to 23 again before the sync at 24, and block 16
    # is a sync block.
    expected = tmp_path / "node2" / "expected"
    (expected / "replies.jsonl").write_text("")
    (expected / "arp.txt").write_text("")
    assert four._resume_of(2, 16) == "span" and four.stations[2].is_sync(four.at(16))
    _capture_of(expected, tmp_path / "a")
    assert compare(str(expected), str(tmp_path / "a")).failed == 0
    _capture_of(expected, tmp_path / "b", flip_sync=["%016x" % four.at(16)])
    assert compare(str(expected), str(tmp_path / "b")).failed == 1


def test_rejoin_bound_from_the_training_time_and_the_sync_rule():
    # clean lanes: running within 29 blocks, then the next sync block
    assert four_nodes.rejoin_bound(26, 8) == 56
    assert four_nodes.rejoin_bound(26.9, 8) == 56
    assert four_nodes.rejoin_bound(27.0, 8) == 56
    assert four_nodes.rejoin_bound(28.0, 8) == 64
    # broken lanes in mid-training
    assert four_nodes.rejoin_bound(43, 8, four_nodes.SPOILT_TRAINING_BLOCKS) == 120
    # timing from a peer: PPS after 28 blocks of clean lanes, one interval later
    assert four_nodes.rejoin_bound(51, 8, timing="peer") == 88
    assert four_nodes.rejoin_bound(58, 8, timing="peer") == 96
    # a host's load at an earlier sync wins over the peer's message
    assert four_nodes.rejoin_bound(16, 8, timing=24) == 48


def test_derived_windows_of_the_station_scenarios():
    cut = FourNodes(load_scenario(os.path.join(CASES, "station_cut.json")))
    rejoins = [window for window in cut.window_list[1] if window.kind == "rejoin" and window.bound
               and window.bound["fault"] == "cut"]
    assert rejoins and all(window.last == 55 for window in rejoins)
    link_io = FourNodes(load_scenario(os.path.join(CASES, "station_reset_link_io.json")))
    assert {window.last for window in link_io.window_list[0]
            if window.kind == "rejoin" and window.bound and window.bound["fault"] == "link_io"} == {79}


def test_late_node_own_source_may_join_once_its_digitizer_ports_can_align():
    four = FourNodes(load_scenario(os.path.join(CASES, "station_out_of_step.json")))
    # powered up in block 10: link_clk runs from block 16, the lanes may lock
    # and deskew up to block 30, so both ports align at sync 24 or sync 32
    own = [window for window in four.window_list[3] if window.kind == "rejoin" and window.source == 3]
    assert [(window.first, window.last) for window in own] == [(24, 31)]
    states = _states(four, 3, 3)
    assert set(states[24:32]) == {EITHER} and states[32] == PRESENT
    assert 8 in four.allowed_masks(3, 24, False) and 7 in four.allowed_masks(3, 24, False)
    assert not any(mask & 8 for mask in four.allowed_masks(3, 32, False))
    # nodes powered with the run have no such window
    assert not [window for node in range(3) for window in four.window_list[node]
                if window.kind == "rejoin" and window.source == node]
    # nor has a node whose ports can align by its start
    early = FourNodes(_config(blocks_per_sync=32, intervals=3, start={"3": {"power_at": 1, "configure_at": 9}}))
    assert early.start[3] == 32
    assert not [window for window in early.window_list[3] if window.source == 3]
