"""Beamformer arithmetic."""

SUBBANDS_PER_NODE = 32
POLARIZATIONS = 2
BEAMS = 10
STATION_ANTENNAS = 24
BANK_ROWS = SUBBANDS_PER_NODE * POLARIZATIONS * BEAMS
BEAMLET_LIMIT = 127
SHIFT_MAX = 23


def weight_row(entry, polarization, beam):
    return 20 * entry + 10 * polarization + beam


def requantize(value, shift):
    """Divide by 2**shift, round half away from zero, saturate to +-127."""
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError("shift out of range: %d" % shift)
    magnitude = abs(value)
    if shift:
        magnitude = (magnitude + (1 << (shift - 1))) >> shift
    magnitude = min(magnitude, BEAMLET_LIMIT)
    return -magnitude if value < 0 else magnitude


def split_weight(word):
    real = word & 0xFFFF
    imaginary = (word >> 16) & 0xFFFF
    return (real - 0x10000 if real & 0x8000 else real,
            imaginary - 0x10000 if imaginary & 0x8000 else imaginary)


def join_weight(real, imaginary):
    return (real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)


def beamform(inputs, bank, shift):
    """Beamlets of one block.

    inputs[entry][polarization] is a list of 24 (real, imaginary) samples by
    station antenna. bank maps a row number to a list of 24 (real,
    imaginary) weights; a row that is absent holds zeros. Returns
    out[beam][entry][polarization] = (real, imaginary).
    """
    out = [[[None, None] for _ in range(SUBBANDS_PER_NODE)] for _ in range(BEAMS)]
    for entry in range(SUBBANDS_PER_NODE):
        for polarization in range(POLARIZATIONS):
            samples = inputs[entry][polarization]
            sample_real = [sample[0] for sample in samples]
            sample_imaginary = [sample[1] for sample in samples]
            for beam in range(BEAMS):
                weights = bank.get(weight_row(entry, polarization, beam))
                if weights is None:
                    out[beam][entry][polarization] = (0, 0)
                    continue
                sum_real = 0
                sum_imaginary = 0
                for xr, xi, (cr, ci) in zip(sample_real, sample_imaginary, weights):
                    sum_real += xr * cr - xi * ci
                    sum_imaginary += xr * ci + xi * cr
                out[beam][entry][polarization] = (requantize(sum_real, shift),
                                                  requantize(sum_imaginary, shift))
    return out


def beamlet_payload(beamlets):
    """1,280 payload bytes, beamlet j = 32 b + k at byte 4 j."""
    payload = bytearray()
    for beam in range(BEAMS):
        for entry in range(SUBBANDS_PER_NODE):
            (x_real, x_imaginary), (y_real, y_imaginary) = beamlets[beam][entry]
            payload += bytes((x_real & 0xFF, x_imaginary & 0xFF, y_real & 0xFF, y_imaginary & 0xFF))
    return bytes(payload)
