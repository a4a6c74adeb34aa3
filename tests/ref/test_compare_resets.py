import json
import os
import shutil

import pytest

from noderef import packets
from noderef.compare import compare, read_frames, with_identification
from noderef.station import Station
from noderef.stimulus import write_outputs

from test_compare import CONFIG, _capture, _rewrite


@pytest.fixture(scope="module")
def built(tmp_path_factory):
    directory = tmp_path_factory.mktemp("build")
    model = Station(CONFIG)
    write_outputs(model, str(directory))
    return model, directory


def _expected(directory, tmp_path, cuts=(), breaks=()):
    expected = tmp_path / "expected"
    shutil.copytree(os.path.join(str(directory), "expected"), expected)
    settings = json.loads((expected / "settings.json").read_text())
    settings["identification"] = "sequence"
    settings["cut_frames"] = [list(item) for item in cuts]
    settings["identification_breaks"] = [list(item) for item in breaks]
    (expected / "settings.json").write_text(json.dumps(settings))
    return str(expected)


def _cut(frame):
    body = bytearray(frame)
    body[-1] ^= 0xFF
    return bytes(body)


def _beamlet_positions(frames):
    return [index for index, frame in enumerate(frames) if len(frame) == packets.BEAMLET_FRAME_BYTES + 4]


def test_cut_frame_inside_its_window_passes(built, tmp_path):
    model, directory = built
    ports = _capture(model, directory, tmp_path / "capture")
    beamlets = _beamlet_positions(ports[1])
    position = beamlets[5]
    bsn = model.bsns[0]
    ports[1].insert(position, _cut(ports[1][position]))
    _rewrite(tmp_path / "capture", 1, ports[1])
    expected = _expected(directory, tmp_path, cuts=[(1, model.at(0), model.at(31), 1)],
                         breaks=[(1, bsn, model.at(31))])
    report = compare(expected, str(tmp_path / "capture"))
    assert report.failed == 0, report.lines


def test_cut_frame_outside_its_window_fails(built, tmp_path):
    model, directory = built
    ports = _capture(model, directory, tmp_path / "capture")
    beamlets = _beamlet_positions(ports[1])
    ports[1].insert(beamlets[8], _cut(ports[1][beamlets[8]]))
    _rewrite(tmp_path / "capture", 1, ports[1])
    expected = _expected(directory, tmp_path, cuts=[(1, model.at(0), model.at(3), 1), (2, model.at(0), model.at(31), 1)])
    report = compare(expected, str(tmp_path / "capture"))
    assert report.failed == 1 and any("bad fcs" in line for line in report.lines), report.lines


def test_second_cut_frame_in_a_window_fails(built, tmp_path):
    model, directory = built
    ports = _capture(model, directory, tmp_path / "capture")
    beamlets = _beamlet_positions(ports[1])
    ports[1].insert(beamlets[6], _cut(ports[1][beamlets[6]]))
    ports[1].insert(beamlets[5], _cut(ports[1][beamlets[5]]))
    _rewrite(tmp_path / "capture", 1, ports[1])
    expected = _expected(directory, tmp_path, cuts=[(1, model.at(0), model.at(31), 1)])
    report = compare(expected, str(tmp_path / "capture"))
    assert report.failed == 1, report.lines


def test_identification_jump_only_inside_a_break(built, tmp_path):
    model, directory = built
    ports = _capture(model, directory, tmp_path / "capture")
    beamlets = _beamlet_positions(ports[2])
    for index in beamlets[4:]:
        ports[2][index] = with_identification(ports[2][index], 7 + index)
    _rewrite(tmp_path / "capture", 2, ports[2])
    frame = ports[2][beamlets[4]]
    bsn = int.from_bytes(frame[packets.FIELD_OFFSETS["app_bsn"][0]:][:8], "big")
    inside = _expected(directory, tmp_path / "inside", breaks=[(2, bsn, bsn)])
    assert compare(inside, str(tmp_path / "capture")).failed == 0
    outside = _expected(directory, tmp_path / "outside", breaks=[(2, bsn + 3, bsn + 3)])
    report = compare(outside, str(tmp_path / "capture"))
    assert report.failed == 1 and any("identification" in line for line in report.lines), report.lines
