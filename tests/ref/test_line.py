import pytest

from noderef import line
from noderef.checksum import CRC32_RESIDUE, crc32, crc32_register

KNOWN = [
    # value, control, code at RD-, code at RD+
    (0xBC, True, "0011111010", "1100000101"),   # K28.5
    (0xFB, True, "1101101000", "0010010111"),   # K27.7
    (0xFD, True, "1011101000", "0100010111"),   # K29.7
    (0x3C, True, "0011111001", "1100000110"),   # K28.1
    (0xF7, True, "1110101000", "0001010111"),   # K23.7
    (0x00, False, "1001110100", "0110001011"),  # D0.0
    (0xB5, False, "1010101010", "1010101010"),  # D21.5
    (0x4A, False, "0101010101", "0101010101"),  # D10.2
    (0xF1, False, "1000110111", "1000110001"),  # D17.7
    (0xEB, False, "1101001110", "1101001000"),  # D11.7
    (0xE7, False, "1110001110", "0001110001"),  # D7.7
    (0x03, False, "1100011011", "1100010100"),  # D3.0
    (0xFF, False, "1010110001", "0101001110"),  # D31.7
]


@pytest.mark.parametrize("value,control,minus,plus", KNOWN)
def test_known_code_groups(value, control, minus, plus):
    assert line.encode_char(value, control, -1)[0] == minus
    assert line.encode_char(value, control, 1)[0] == plus


def test_running_disparity():
    encoder = line.Encoder()
    assert encoder.encode(0xBC, True) == "0011111010"
    assert encoder.disparity == 1
    assert encoder.encode(0xBC, True) == "1100000101"
    assert encoder.disparity == -1
    assert encoder.encode(0xB5) == "1010101010"
    assert encoder.disparity == -1


def test_every_code_group_valid():
    for control in (False, True):
        for value in (sorted(line.CONTROL_VALUES) if control else range(256)):
            for disparity in (-1, 1):
                code, end = line.encode_char(value, control, disparity)
                ones = code.count("1")
                assert ones in (4, 5, 6)
                assert end == (disparity if ones == 5 else (1 if ones == 6 else -1))
                if ones != 5:
                    assert (ones == 6) == (disparity < 0)
                assert line.decode_char(code, disparity) == (value, control, end)


def test_stream_has_comma_only_in_k28():
    encoder = line.Encoder()
    chars = [(value, False) for value in range(256)] * 3 + [line.K27_7, line.K29_7] + [(0x00, False)] * 8
    bits = "".join(encoder.encode(value, control) for value, control in chars)
    assert "0011111" not in bits and "1100000" not in bits
    assert "000000" not in bits and "111111" not in bits
    comma = line.Encoder().encode(*line.K28_5)
    assert "0011111" in comma


def test_rejects_unknown_control():
    with pytest.raises(ValueError):
        line.encode_char(0x00, True, -1)


def test_digitizer_frame_layout():
    payload = bytes(range(256)) * 6
    frame = line.digitizer_frame(0x1_2345_6789, True, 1, payload)
    assert len(frame) == 1550
    assert frame[0:4] == bytes([0x89, 0x67, 0x45, 0x23])
    assert frame[4] == 1 and frame[5] == 1 and frame[6:10] == bytes(4)
    assert frame[10:1546] == payload
    assert frame[1546:] == crc32(frame[:1546]).to_bytes(4, "little")
    assert crc32_register(frame) == CRC32_RESIDUE
    assert line.digitizer_frame(5, False, 0, payload)[4:6] == b"\x00\x00"
    bad = line.digitizer_frame(5, False, 0, payload, corrupt_crc=True)
    assert crc32_register(bad) != CRC32_RESIDUE


def test_payload_order():
    samples = [[(subband, 16 * input_) for input_ in range(6)] for subband in range(128)]
    payload = line.digitizer_payload(samples)
    # subband 2, input 3 (antenna 1 Y): real then imaginary
    offset = (2 * 6 + 3) * 2
    assert payload[offset:offset + 2] == bytes([2, 48])


def test_stripe_and_stream():
    frame = line.digitizer_frame(7, False, 0, bytes(1536))
    lanes = line.stripe_frame(frame)
    assert all(len(chars) == 312 for chars in lanes)
    assert all(chars[0] == line.K27_7 and chars[-1] == line.K29_7 for chars in lanes)
    assert lanes[3][1] == (frame[3], False) and lanes[4][2] == (frame[9], False)
    assert lanes[4][310] == (frame[1549], False)
    stream = line.lane_characters({0: frame, 2: frame}, 3, 50)
    for chars in stream:
        assert len(chars) == 3 * 384
        assert chars[49] == line.K28_5 and chars[50] == line.K27_7 and chars[361] == line.K29_7
        assert chars[362:818] == [line.K28_5] * (818 - 362)
        assert chars[818] == line.K27_7


def test_bit_error_keeps_alignment():
    frame = line.digitizer_frame(7, False, 0, bytes(range(256)) * 6)
    chars = line.lane_characters({0: frame}, 2, 10)
    codes = line.encode_lane(chars[2])
    clean = list(codes)
    group, bit = line.inject_bit_error(codes, 60, 320)
    assert 60 <= group < 320
    assert sum(a != b for a, b in zip(clean, codes)) == 1
    bits = "".join(codes)
    commas = [position for position in range(len(bits) - 7) if bits[position:position + 7] in line.COMMAS]
    assert commas and all(position % 10 == 0 for position in commas)
