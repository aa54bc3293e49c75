# -----------------------------------------------------------------------------
# model/ddm_model/stimulus.py: stimulus generator shared with the bench
# -----------------------------------------------------------------------------

from dataclasses import dataclass, fields

import numpy as np

MASK32 = 0xFFFFFFFF

# 16-step carrier table, the same values as the NCO's (doc/units.rst 3.2):
# angle (2k+1) * pi / 16, amplitude 3, rounded.
TABLE_COS = np.array([3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1, 1, 2, 2, 3], dtype=np.int64)
TABLE_SIN = np.array([1, 2, 2, 3, 3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1], dtype=np.int64)

CODE_RANDOM = 0
"""code_kind: chip signs from the hash of the chip index."""
CODE_CONSTANT = 1
"""code_kind: every chip positive."""

MAG_ONE = 0
"""code_mag: every replica chip has magnitude 1."""
MAG_THREE = 1
"""code_mag: every replica chip has magnitude 3."""
MAG_RANDOM = 2
"""code_mag: magnitude bit from bit 1 of the chip's hash."""


@dataclass(frozen=True)
class GenParams:
    """The generator's integers, in the order in which the scenario file holds them."""

    code_seed: int = 1
    chip_len: int = 1
    code_kind: int = CODE_RANDOM
    code_mag: int = MAG_RANDOM
    delay: int = 0
    amp: int = 0
    car_freq: int = 0
    car_phase: int = 0
    noise_seed: int = 2
    noise_amp: int = 0
    thresh: int = 1

    def words(self):
        """The parameters as 32-bit words, in declaration order."""
        return [getattr(self, f.name) & MASK32 for f in fields(self)]

    @staticmethod
    def names():
        return [f.name for f in fields(GenParams)]


def hash32(x):
    """32-bit integer hash (xor-shift, multiply, xor-shift, multiply, xor-shift).

    x: numpy array or int of values in 0..2^32-1. Returns the same shape, uint64 values
    in 0..2^32-1.
    """
    x = np.asarray(x, dtype=np.uint64) & np.uint64(MASK32)
    x = x ^ (x >> np.uint64(16))
    x = (x * np.uint64(0x7FEB352D)) & np.uint64(MASK32)
    x = x ^ (x >> np.uint64(15))
    x = (x * np.uint64(0x846CA68B)) & np.uint64(MASK32)
    x = x ^ (x >> np.uint64(16))
    return x


def _chip_sign(chip_index, p):
    """Sign bit (1 negative) of the chips with the given indices."""
    if p.code_kind == CODE_CONSTANT:
        return np.zeros(np.shape(chip_index), dtype=np.int64)
    h = hash32(np.asarray(chip_index, dtype=np.uint64) ^ np.uint64(p.code_seed & MASK32))
    return (h & np.uint64(1)).astype(np.int64)


def _chip_mag(chip_index, p):
    """Magnitude bit (1 means 3) of the replica chips with the given indices."""
    if p.code_mag == MAG_ONE:
        return np.zeros(np.shape(chip_index), dtype=np.int64)
    if p.code_mag == MAG_THREE:
        return np.ones(np.shape(chip_index), dtype=np.int64)
    h = hash32(np.asarray(chip_index, dtype=np.uint64) ^ np.uint64(p.code_seed & MASK32))
    return ((h >> np.uint64(1)) & np.uint64(1)).astype(np.int64)


def _quantize(v, thresh):
    """Sign-magnitude 2-bit code of integer v: bit 1 = (v < 0), bit 0 = (|v| >= thresh)."""
    sign = (v < 0).astype(np.int64)
    mag = (np.abs(v) >= thresh).astype(np.int64)
    return (sign << 1) | mag


def generate(p, g):
    """Pins at the clk rising edges with cycle indices g.

    Returns (fe_i, fe_q, cr_code): arrays of 2-bit sign-magnitude codes (int64).
    """
    g = np.asarray(g, dtype=np.uint64) & np.uint64(MASK32)
    chip_len = np.uint64(max(p.chip_len, 1))
    # Replica: chip index floor(g / chip_len).
    j = g // chip_len
    cr_code = (_chip_sign(j, p) << 1) | _chip_mag(j, p)
    # Signal: the chip sign at g - delay (mod 2^32), times the carrier, plus noise.
    gd = (g - np.uint64(p.delay & MASK32)) & np.uint64(MASK32)
    s = 1 - 2 * _chip_sign(gd // chip_len, p)
    phase = (np.uint64(p.car_phase & MASK32) + g * np.uint64(p.car_freq & MASK32)) & np.uint64(MASK32)
    k = (phase >> np.uint64(28)).astype(np.int64)
    hn = hash32(g ^ np.uint64(p.noise_seed & MASK32))
    ni = (((hn & np.uint64(0xFF)).astype(np.int64) - 128) * p.noise_amp) >> 7
    nq = ((((hn >> np.uint64(8)) & np.uint64(0xFF)).astype(np.int64) - 128) * p.noise_amp) >> 7
    vi = p.amp * s * TABLE_COS[k] + ni
    vq = p.amp * s * TABLE_SIN[k] + nq
    return _quantize(vi, p.thresh), _quantize(vq, p.thresh), cr_code


def sm_value(code):
    """Value of a 2-bit sign-magnitude code: 00 -> +1, 01 -> +3, 10 -> -1, 11 -> -3."""
    code = np.asarray(code, dtype=np.int64)
    mag = np.where((code & 1) == 1, 3, 1)
    return np.where((code & 2) == 2, -mag, mag)
