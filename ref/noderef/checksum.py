"""CRC-32 and Internet checksum."""

CRC32_POLY_REFLECTED = 0xEDB88320
CRC32_RESIDUE = 0xDEBB20E3


def _crc32_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ CRC32_POLY_REFLECTED if crc & 1 else crc >> 1
        table.append(crc)
    return table


_TABLE = _crc32_table()


def crc32_update(crc, data):
    for byte in data:
        crc = (crc >> 8) ^ _TABLE[(crc ^ byte) & 0xFF]
    return crc


def crc32(data):
    return crc32_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def crc32_register(data):
    """Register value after running the CRC over data, without the final XOR."""
    return crc32_update(0xFFFFFFFF, data)


def append_fcs(frame):
    return bytes(frame) + crc32(frame).to_bytes(4, "little")


def fcs_ok(frame):
    return len(frame) >= 4 and crc32_register(frame) == CRC32_RESIDUE


def internet_checksum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF
