from noderef.checksum import CRC32_RESIDUE, append_fcs, crc32, crc32_register, fcs_ok, internet_checksum


def test_crc32_check_value():
    assert crc32(b"123456789") == 0xCBF43926


def test_crc32_residue():
    data = b"123456789"
    framed = data + crc32(data).to_bytes(4, "little")
    assert crc32_register(framed) == CRC32_RESIDUE == 0xDEBB20E3
    assert fcs_ok(append_fcs(b"\x01\x02\x03"))
    assert not fcs_ok(append_fcs(b"\x01\x02\x03")[:-1] + b"\x00")


def test_ipv4_checksum_hand_example():
    # 4500 + 0073 + 0000 + 4000 + 4011 + c0a8 + 0001 + c0a8 + 00c7 = 0x2479c,
    # folded 0x479e, complemented 0xb861
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert internet_checksum(header) == 0xB861
    filled = header[:10] + b"\xb8\x61" + header[12:]
    assert internet_checksum(filled) == 0


def test_ipv4_checksum_carry_fold():
    assert internet_checksum(b"\xff\xff\x00\x01") == 0xFFFE
    assert internet_checksum(b"\x00\x00") == 0xFFFF


def test_ipv4_checksum_beamlet_example():
    # 4500 + 052c + 0005 + 4000 + 4011 + 0a63 + 010c + 0a63 + ff01 = 0x1df15,
    # folded 0xdf16, complemented 0x20e9
    from noderef.packets import beamlet_frame
    frame = beamlet_frame({"ip_src_addr": "10.99.1.12", "ip_dst_addr": "10.99.255.1"}, 0, 0, False, 0, 5,
                          bytes(1280))
    assert frame[14:34].hex() == "4500052c00054000401120e90a63010c0a63ff01"
