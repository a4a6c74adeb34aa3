import time

import pytest

from noderef import arith


@pytest.mark.parametrize("shift", [1, 4, 12, 16, 23])
def test_half_rounds_away_from_zero(shift):
    half = 1 << (shift - 1)
    assert arith.requantize(half, shift) == 1
    assert arith.requantize(-half, shift) == -1
    assert arith.requantize(3 * half, shift) == 2
    assert arith.requantize(-3 * half, shift) == -2
    assert arith.requantize(half - 1, shift) == 0
    assert arith.requantize(-(half - 1), shift) == 0
    assert arith.requantize(3 * half - 1, shift) == 1
    assert arith.requantize(-(3 * half - 1), shift) == -1


def test_shift_zero_passes_value():
    assert [arith.requantize(value, 0) for value in (-127, -1, 0, 1, 127)] == [-127, -1, 0, 1, 127]


@pytest.mark.parametrize("shift", [0, 5, 16, 23])
def test_symmetric_saturation(shift):
    top = 127 << shift
    assert arith.requantize(top, shift) == 127
    assert arith.requantize(-top, shift) == -127
    assert arith.requantize(top + (1 << shift), shift) == 127
    assert arith.requantize(-(128 << shift), shift) == -127
    assert arith.requantize((1 << 29) - 1, shift) == min(127, ((1 << 29) - 1 + (1 << shift >> 1)) >> shift)
    assert arith.requantize(-(1 << 29), shift) == -min(127, ((1 << 29) + (1 << shift >> 1)) >> shift)


def test_never_minus_128():
    for shift in range(24):
        for value in range(-(130 << shift) - 3, -(126 << shift) + 3, max(1, 1 << shift >> 3)):
            assert arith.requantize(value, shift) >= -127


def test_shift_range():
    with pytest.raises(ValueError):
        arith.requantize(0, 24)


def test_weight_row():
    assert arith.weight_row(0, 0, 0) == 0
    assert arith.weight_row(0, 1, 9) == 19
    assert arith.weight_row(31, 1, 9) == 639
    rows = {arith.weight_row(k, p, b) for k in range(32) for p in range(2) for b in range(10)}
    assert rows == set(range(640))


def test_weight_word():
    assert arith.split_weight(0x8000_7FFF) == (32767, -32768)
    assert arith.join_weight(32767, -32768) == 0x8000_7FFF
    assert arith.split_weight(arith.join_weight(-1, 1)) == (-1, 1)


def _inputs(sample):
    return [[[sample] * 24 for _ in range(2)] for _ in range(32)]


def _bank(weight):
    return {row: [weight] * 24 for row in range(640)}


def test_zero_input_and_zero_weights():
    out = arith.beamform(_inputs((0, 0)), _bank((32767, -32768)), 0)
    assert all(value == ((0, 0), (0, 0)) for beam in out for value in (tuple(map(tuple, entry)) for entry in beam))
    out = arith.beamform(_inputs((-128, 127)), {}, 0)
    assert arith.beamlet_payload(out) == bytes(1280)


def test_full_scale_products():
    # x = -128 - 128j, c = -32768 - 32768j: pr = 0, pi = 2 * 2^22 per antenna
    out = arith.beamform(_inputs((-128, -128)), _bank((-32768, -32768)), 23)
    assert out[0][0][0] == (0, 24 * 2 ** 23 // 2 ** 23)
    out = arith.beamform(_inputs((-128, -128)), _bank((-32768, -32768)), 16)
    assert out[9][31][1] == (0, 127)
    out = arith.beamform(_inputs((-128, 127)), _bank((-32768, 32767)), 0)
    assert out[3][3][0] == (127, -127)
    total = 24 * ((-128) * (-32768) - 127 * 32767)
    assert out[3][3][0][0] == max(-127, min(127, total))


def test_known_beamlet():
    inputs = _inputs((0, 0))
    inputs[5][1] = [(3, -2)] + [(0, 0)] * 23
    bank = {arith.weight_row(5, 1, 7): [(1000, 200)] + [(0, 0)] * 23}
    out = arith.beamform(inputs, bank, 8)
    # (3 - 2j)(1000 + 200j) = 3400 - 1400j, / 256 = 13.28, -5.47
    assert out[7][5][1] == (13, -5)
    payload = arith.beamlet_payload(out)
    j = 32 * 7 + 5
    assert payload[4 * j:4 * j + 4] == bytes([0, 0, 13, 0xFB])


def test_payload_order():
    out = [[[(b, k), (-b, -k)] for k in range(32)] for b in range(10)]
    payload = arith.beamlet_payload(out)
    assert len(payload) == 1280
    assert payload[4 * (32 * 9 + 31):] == bytes([9, 31, 0xF7, 0xE1])


def test_one_block_fast():
    inputs = [[[(((7 * s + k) % 255) - 127, ((11 * s + p) % 255) - 127) for s in range(24)] for p in range(2)]
              for k in range(32)]
    bank = {row: [((row * 37 + s) % 65535 - 32767, (row * 11 - s) % 65535 - 32767) for s in range(24)]
            for row in range(640)}
    start = time.process_time()
    arith.beamform(inputs, bank, 20)
    assert time.process_time() - start < 0.5
