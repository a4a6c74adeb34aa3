import json
import os
import subprocess
import sys

import pytest

from noderef import line, packets
from noderef.checksum import CRC32_RESIDUE, crc32_register
from noderef.compare import compare, read_frames, with_identification
from noderef.station import Station
from noderef.stimulus import write_outputs

REF = os.path.join(os.path.dirname(__file__), "..", "..", "ref")
CONFIG = {
    "node": 2, "sync_bsn": 2 ** 32 - 20, "blocks_per_sync": 8, "intervals": 4, "requant_shift": 12,
    "weights": [{"at": 8, "rows": [0, 21, 639], "seed": 4}],
    "tables": [{"version": 2, "at": 20, "shuffle_seed": 9}],
    "faults": [{"type": "dig_bit_error", "node": 2, "port": 1, "lane": 3, "at": 10},
               {"type": "dig_drop", "node": 2, "port": 0, "at": 27},
               {"type": "mesh_crc", "source": 0, "at": 5}],
}


@pytest.fixture(scope="module")
def built(tmp_path_factory):
    directory = tmp_path_factory.mktemp("build")
    model = Station(CONFIG)
    write_outputs(model, str(directory))
    return model, directory


def _capture(model, built_dir, directory, id_base=100):
    expected = os.path.join(str(built_dir), "expected")
    ports = [[], [], []]

    # warm-up packet ahead of the run
    early = model.sync_bsn - 2
    frame = packets.beamlet_frame(model.header_registers(early % 3), early, model.node, False, 0xF, 7, bytes(1280))
    ports[early % 3].append(frame)
    for port in range(3):
        for position, frame in enumerate(read_frames(os.path.join(expected, "port%d.hex" % port))):
            ports[port].append(with_identification(frame, (id_base + position) & 0xFFFF))
    with open(os.path.join(expected, "replies.jsonl")) as handle:
        for text in handle:
            reply = json.loads(text)
            entries = [(opcode, status, address, data) for opcode, status, address, data, _ in reply["entries"]]
            ports[0].insert(2, packets.reply_frame(model.host, model.ports[0], reply["sequence"], entries))
    with open(os.path.join(expected, "arp.txt")) as handle:
        for text in handle:
            port, frame = text.split()
            ports[int(port)].insert(1, bytes.fromhex(frame))
    os.makedirs(str(directory), exist_ok=True)
    for port in range(3):
        with open(os.path.join(str(directory), "port%d.hex" % port), "w") as handle:
            handle.write("# captured\n")
            for frame in ports[port]:
                handle.write(" ".join("%02x" % byte for byte in frame) + "\n")
    return ports


def _rewrite(directory, port, frames):
    with open(os.path.join(str(directory), "port%d.hex" % port), "w") as handle:
        for frame in frames:
            handle.write(frame.hex() + "\n")


def test_clean_capture_passes(built, tmp_path):
    model, directory = built
    _capture(model, directory, tmp_path)
    report = compare(os.path.join(str(directory), "expected"), str(tmp_path))
    assert report.failed == 0, report.lines
    assert report.passed == 3 + 3 + 32 + len(open(os.path.join(str(directory), "expected", "replies.jsonl")).readlines()) + 1 + 3 + 1


def test_payload_error_fails(built, tmp_path):
    model, directory = built
    ports = _capture(model, directory, tmp_path)
    index = next(position for position, frame in enumerate(ports[1]) if len(frame) == 1342 and frame[58] != 0)
    body = bytearray(ports[1][index][:-4])
    body[100] ^= 1
    ports[1][index] = packets.append_fcs(bytes(body))
    _rewrite(tmp_path, 1, ports[1])
    report = compare(os.path.join(str(directory), "expected"), str(tmp_path))
    assert report.failed == 1
    assert any("payload byte" in text for text in report.lines)


def test_flag_error_fails(built, tmp_path):
    model, directory = built
    ports = _capture(model, directory, tmp_path)
    index = next(position for position, frame in enumerate(ports[2]) if len(frame) == 1342)
    body = bytearray(ports[2][index][:-4])
    body[48] ^= 4
    ports[2][index] = packets.append_fcs(bytes(body))
    _rewrite(tmp_path, 2, ports[2])
    report = compare(os.path.join(str(directory), "expected"), str(tmp_path))
    assert report.failed == 1 and any("app_missing" in text for text in report.lines)


def test_lost_and_swapped_packets_fail(built, tmp_path):
    model, directory = built
    ports = _capture(model, directory, tmp_path)
    beamlets = [position for position, frame in enumerate(ports[0]) if len(frame) == 1342]
    ports[0][beamlets[2]], ports[0][beamlets[3]] = ports[0][beamlets[3]], ports[0][beamlets[2]]
    del ports[0][beamlets[5]]
    _rewrite(tmp_path, 0, ports[0])
    report = compare(os.path.join(str(directory), "expected"), str(tmp_path))
    assert report.failed == 2
    assert any("after" in text for text in report.lines) and any("not captured" in text for text in report.lines)


def test_reply_error_fails(built, tmp_path):
    model, directory = built
    ports = _capture(model, directory, tmp_path)
    replies = [position for position, frame in enumerate(ports[0]) if frame[34:36] == b"\x0f\xa0"]
    del ports[0][replies[0]]
    _rewrite(tmp_path, 0, ports[0])
    report = compare(os.path.join(str(directory), "expected"), str(tmp_path))
    assert report.failed == 1


def test_missing_and_bad_files_fail(built, tmp_path):
    model, directory = built
    _capture(model, directory, tmp_path)
    os.remove(os.path.join(str(tmp_path), "port2.hex"))
    report = compare(os.path.join(str(directory), "expected"), str(tmp_path))
    assert report.failed > 1
    with open(os.path.join(str(tmp_path), "port2.hex"), "w") as handle:
        handle.write("00 11 zz\n")
    report = compare(os.path.join(str(directory), "expected"), str(tmp_path))
    assert report.failed > 1


def _run(*arguments):
    environment = dict(os.environ, PYTHONPATH=REF)
    return subprocess.run([sys.executable, "-m", "noderef"] + list(arguments), env=environment,
                          capture_output=True, text=True, timeout=120)


def test_command_line(built, tmp_path):
    model, directory = built
    _capture(model, directory, tmp_path)
    expected = os.path.join(str(directory), "expected")
    result = _run("compare", expected, str(tmp_path))
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].endswith(" passed, 0 failed")
    with open(os.path.join(str(tmp_path), "port1.hex"), "a") as handle:
        handle.write("0102\n")
    result = _run("compare", expected, str(tmp_path))
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].endswith(" passed, 1 failed")
    result = _run("compare", expected, str(tmp_path / "absent"))
    assert result.returncode == 1
    result = _run("compare", str(tmp_path / "absent"), str(tmp_path))
    assert result.returncode == 1 and result.stdout.splitlines()[-1] == "0 passed, 1 failed"


def _decode_frames(directory, port):
    lanes = []
    for lane in range(5):
        with open(os.path.join(str(directory), "stimulus", "dig%d_lane%d.txt" % (port, lane))) as handle:
            codes = handle.read().split()
        disparity = -1
        chars = []
        for code in codes:
            decoded = line.decode_char(code, disparity)
            if decoded is None:
                chars.append(None)
                disparity = -disparity
            else:
                chars.append(decoded[:2])
                disparity = decoded[2]
        lanes.append(chars)
    frames = []
    for position, char in enumerate(lanes[0]):
        if char == line.K27_7:
            assert all(chars[position] == line.K27_7 for chars in lanes)
            frame = bytearray(1550)
            for lane, chars in enumerate(lanes):
                assert chars[position + 311] == line.K29_7
                frame[lane::5] = bytes(char[0] if char else 0 for char in chars[position + 1:position + 311])
            frames.append((position, bytes(frame)))
    return frames


def test_lane_files_decode(built):
    model, directory = built
    lead = model.settings["lead_in_blocks"]
    for port in range(2):
        frames = _decode_frames(directory, port)
        bsns = [model.at(offset) for offset in range(32) if not (port == 0 and offset == 27)]
        assert [int.from_bytes(frame[0:4], "little") for _, frame in frames] == [bsn & 0xFFFFFFFF for bsn in bsns]
        for (position, frame), bsn in zip(frames, bsns):
            offset = (bsn - model.sync_bsn) % 2 ** 64
            assert position == (lead + offset) * 384 + model.latency_chars
            assert frame[4] == (offset % 8 == 0) and frame[5] == port
            damaged = port == 1 and offset == 10
            assert (frame[10:1546] == model.port_payload(model.node, port, bsn)) != damaged
            assert (crc32_register(frame) == CRC32_RESIDUE) != damaged


def test_peer_file(built):
    model, directory = built
    with open(os.path.join(str(directory), "stimulus", "peer0.txt")) as handle:
        rows = [text.split() for text in handle]
    assert len(rows) == 32
    assert rows[5][2] == "C" and rows[6][2] == "D" and rows[27][2] == "D"
    assert int(rows[0][0], 16) == model.sync_bsn and int(rows[0][1], 16) == model.sync_bsn + 2
    assert rows[20][4] == "02" and rows[19][4] == "00" and rows[0][3] == "1"
    words = rows[6][5]
    assert len(words) == 64 * 24
    word = int(words[24 * 3:24 * 4], 16)
    samples = model.antenna_samples(0, model.at(6), model.tables[0][2][1], 1)
    assert [((word >> (16 * antenna)) & 0xFF, (word >> (16 * antenna + 8)) & 0xFF) for antenna in range(6)] == \
        [(real & 0xFF, imaginary & 0xFF) for real, imaginary in samples]


def test_requests_file(built):
    model, directory = built
    with open(os.path.join(str(directory), "stimulus", "requests.txt")) as handle:
        rows = [text.split() for text in handle]
    earliest = [int(row[0], 16) for row in rows]
    assert earliest == sorted(earliest)
    for sequence, row in enumerate(rows, start=1):
        frame = bytes.fromhex(row[2])
        fields = packets.parse_udp(frame)
        assert fields["dst_port"] == 4000 and int.from_bytes(fields["payload"][:4], "big") == sequence
    addresses = []
    for row in rows:
        payload = packets.parse_udp(bytes.fromhex(row[2]))["payload"]
        addresses += [int.from_bytes(payload[offset + 4:offset + 8], "big") for offset in range(4, len(payload), 12)]
    assert addresses.count(0x0A080) == 3 + 1
    assert addresses.count(0x0A000 + 4 * 23) == 3
    assert addresses.count(0x04000 + 4 * 127) == 1
