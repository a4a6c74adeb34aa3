"""8b/10b coding, digitizer frames and lane streams."""

from .checksum import crc32

CHARS_PER_BLOCK = 384
LANES = 5
FRAME_BYTES = 1550
HEADER_BYTES = 10
PAYLOAD_BYTES = 1536
FRAME_CHARS = FRAME_BYTES // LANES + 2

# control characters as (value, is_control)
K28_5 = (0xBC, True)
K27_7 = (0xFB, True)
K29_7 = (0xFD, True)
K28_1 = (0x3C, True)
K23_7 = (0xF7, True)

# 5b/6b, abcdei written left to right, code for running disparity minus
_SIX_MINUS = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
_K28_SIX_MINUS = "001111"

# 3b/4b, fghj, code for running disparity minus (after the 6b sub-block)
_FOUR_MINUS = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
_FOUR_ALT7_MINUS = "0111"
_K_FOUR_MINUS = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

# valid control characters of Clause 36
CONTROL_VALUES = {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE}


def _invert(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


def _ones(bits):
    return bits.count("1")


def _sub_block(minus_code, disparity, special_balanced):
    """Choose the sub-block for the current disparity and return it with the new disparity."""
    ones = _ones(minus_code)
    if ones * 2 == len(minus_code):
        if minus_code == special_balanced:
            code = minus_code if disparity < 0 else _invert(minus_code)
        else:
            code = minus_code
    else:
        code = minus_code if disparity < 0 else _invert(minus_code)
    balance = _ones(code) * 2 - len(code)
    if balance > 0:
        return code, 1
    if balance < 0:
        return code, -1
    if code in ("000111", "0011"):
        return code, 1
    if code in ("111000", "1100"):
        return code, -1
    return code, disparity


def encode_char(value, control, disparity):
    """Encode one character, return (ten bits as 'abcdeifghj', new disparity).

    disparity is -1 or +1.
    """
    if control and value not in CONTROL_VALUES:
        raise ValueError("not a control character: 0x%02X" % value)
    low = value & 0x1F
    high = value >> 5
    if control and low == 28:
        six_minus = _K28_SIX_MINUS
    else:
        six_minus = _SIX_MINUS[low]
    six, disparity = _sub_block(six_minus, disparity, "111000")
    if control:
        four_minus = _K_FOUR_MINUS[high]
    elif high == 7 and ((disparity < 0 and low in (17, 18, 20)) or (disparity > 0 and low in (11, 13, 14))):
        four_minus = _FOUR_ALT7_MINUS
    else:
        four_minus = _FOUR_MINUS[high]
    if control:
        code = four_minus if disparity < 0 else _invert(four_minus)
        balance = _ones(code) * 2 - 4
        if balance:
            disparity = 1 if balance > 0 else -1
        four = code
    else:
        four, disparity = _sub_block(four_minus, disparity, "1100")
    return six + four, disparity


def _decode_table():
    table = {}
    for control in (False, True):
        values = sorted(CONTROL_VALUES) if control else range(256)
        for value in values:
            for start in (-1, 1):
                code, end = encode_char(value, control, start)
                table[(code, start)] = (value, control, end)
    return table


_DECODE = None


def decode_char(code, disparity):
    """Decode ten bits at the given disparity.

    Returns (value, control, new disparity) or None for a code or disparity
    violation.
    """
    global _DECODE
    if _DECODE is None:
        _DECODE = _decode_table()
    return _DECODE.get((code, disparity))


_ENCODE = {}


class Encoder:
    def __init__(self, disparity=-1):
        self.disparity = disparity

    def encode(self, value, control=False):
        key = (value, control, self.disparity)
        result = _ENCODE.get(key)
        if result is None:
            result = _ENCODE[key] = encode_char(value, control, self.disparity)
        code, self.disparity = result
        return code


# digitizer frame

def digitizer_frame(bsn, sync, port, payload, corrupt_crc=False):
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError("digitizer payload must be %d bytes" % PAYLOAD_BYTES)
    header = (bsn & 0xFFFFFFFF).to_bytes(4, "little") + bytes([1 if sync else 0, port]) + bytes(4)
    body = header + bytes(payload)
    crc = crc32(body)
    if corrupt_crc:
        crc ^= 1
    return body + crc.to_bytes(4, "little")


def digitizer_payload(samples):
    """Payload from samples[subband][input] = (real, imaginary), input 2a + pol."""
    out = bytearray()
    for subband in samples:
        for real, imaginary in subband:
            out.append(real & 0xFF)
            out.append(imaginary & 0xFF)
    return bytes(out)


def stripe_frame(frame):
    """Characters of one frame per lane, as (value, control) pairs."""
    if len(frame) != FRAME_BYTES:
        raise ValueError("digitizer frame must be %d bytes" % FRAME_BYTES)
    lanes = []
    for lane in range(LANES):
        chars = [K27_7]
        chars.extend((byte, False) for byte in frame[lane::LANES])
        chars.append(K29_7)
        lanes.append(chars)
    return lanes


def lane_characters(frames, blocks, offset):
    """Character stream of every lane.

    frames maps a block index (0 to blocks - 1) to a frame; block i occupies
    character times 384 i to 384 i + 383 and its frame starts at character
    384 i + offset. Every other character time is idle.
    """
    total = blocks * CHARS_PER_BLOCK
    lanes = [[K28_5] * total for _ in range(LANES)]
    for index, frame in frames.items():
        start = index * CHARS_PER_BLOCK + offset
        if start < 0 or start + FRAME_CHARS > total:
            raise ValueError("frame of block %d does not fit in the stream" % index)
        for lane, chars in enumerate(stripe_frame(frame)):
            lanes[lane][start:start + FRAME_CHARS] = chars
    return lanes


def encode_lane(chars, disparity=-1):
    encoder = Encoder(disparity)
    return [encoder.encode(value, control) for value, control in chars]


COMMAS = ("0011111", "1100000")


def _has_comma(bits):
    return any(comma in bits for comma in COMMAS)


def _first_violation(codes, start, stop, disparity):
    for index in range(start, stop):
        decoded = decode_char(codes[index], disparity)
        if decoded is None:
            return index
        disparity = decoded[2]
    return None


def inject_bit_error(codes, start, stop):
    """Flip one bit in a code group from start up to stop (exclusive), in place.

    The bit is chosen so that the damaged group never decodes as a control
    character, no comma appears in it or across its neighbours, and the
    disparity error that the flip leaves behind shows up before stop. A
    false comma would move the receiver's character alignment and a false
    control character could end the frame, and either would turn a CRC
    error into a lost frame. Returns (group index, bit index).
    """
    disparity = -1
    for index in range(start):
        decoded = decode_char(codes[index], disparity)
        disparity = decoded[2] if decoded else -disparity
    for index in range(start, stop - 1):
        before = codes[index - 1] if index else ""
        original = codes[index]
        for bit in range(10):
            flipped = original[:bit] + ("1" if original[bit] == "0" else "0") + original[bit + 1:]
            if _has_comma(before[-6:] + flipped + codes[index + 1][:6]):
                continue
            readings = [decode_char(flipped, disparity), decode_char(flipped, -disparity)]
            if any(reading is not None and reading[1] for reading in readings):
                continue
            if readings[0] is not None:
                wrong = [readings[0][2]]
            elif readings[1] is not None:
                wrong = [readings[1][2]]
            else:
                wrong = [-1, 1]
            codes[index] = flipped
            true_end = decode_char(original, disparity)[2]
            if all(rd == true_end or _first_violation(codes, index + 1, stop, rd) is not None for rd in wrong):
                return index, bit
            codes[index] = original
        disparity = decode_char(original, disparity)[2]
    raise ValueError("no bit found for the bit error")
