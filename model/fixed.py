"""Fixed-point operators, sine and cosine table, rotation and slicer.

Reads nothing and writes nothing: imported by the tile and top models.
Functions take Python integers or numpy int64 arrays.
"""

import math

import numpy as np

# OPERATORS


def rnd(x, shift):
    """Round half up and divide by 2**shift (arithmetic shift)."""
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, width):
    """Saturate to a signed range of width bits."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def usat(x, width):
    """Saturate to an unsigned range of width bits."""
    high = (1 << width) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, 0, high)
    return min(max(x, 0), high)


def signed(x, width):
    """Read the low width bits of x as two's complement."""
    mask = (1 << width) - 1
    x = x & mask
    if isinstance(x, np.ndarray):
        return np.where(x >= (1 << (width - 1)), x - (1 << width), x)
    return x - (1 << width) if x >= (1 << (width - 1)) else x


# SINE AND COSINE TABLE

QUARTER = [min(2047, math.floor(math.sin(2 * math.pi * k / 4096) * 2048 + 0.5))
           for k in range(1025)]


def sincos(address):
    """Return (cos, sin) of a 12-bit phase address from the quarter-wave table."""
    address &= 4095
    quadrant = address >> 10
    r = address & 1023
    if quadrant == 0:
        return QUARTER[1024 - r], QUARTER[r]
    if quadrant == 1:
        return -QUARTER[r], QUARTER[1024 - r]
    if quadrant == 2:
        return -QUARTER[1024 - r], -QUARTER[r]
    return QUARTER[r], -QUARTER[1024 - r]


COS_TABLE = np.array([sincos(a)[0] for a in range(4096)], dtype=np.int64)
SIN_TABLE = np.array([sincos(a)[1] for a in range(4096)], dtype=np.int64)


def offset_cos_sin(offset):
    """cos and sin of a 12-bit offset (the NCO phase offset * 2**12)."""
    return sincos(offset & 4095)


# ROTATION AND SLICER


def rotate(i, q, c, s):
    """Multiply (i, q) by e^(-j*phase) given the table's cos and sin."""
    i_out = sat(rnd(i * c + q * s, 11), 14)
    q_out = sat(rnd(q * c - i * s, 11), 14)
    return i_out, q_out


def slice_error(x, qam4096):
    """Slicer error of one component, 7 bits signed."""
    if qam4096:
        point = np.clip((x >> 7) * 128 + 64, -4032, 4032)
        return sat(x - point, 7)
    point = np.clip((x >> 8) * 256 + 128, -3968, 3968)
    return sat(rnd(x - point, 1), 7)


def distance(i, q, qam4096):
    """Squared distance to the nearest constellation point, at most 8192."""
    error_i = slice_error(i, qam4096)
    error_q = slice_error(q, qam4096)
    return error_i * error_i + error_q * error_q


# SYMBOLS


def pack_symbol(i, q):
    """28-bit symbol field: I in [13:0], Q in [27:14]."""
    return (int(i) & 0x3FFF) | ((int(q) & 0x3FFF) << 14)


def unpack_symbol(word):
    return signed(word & 0x3FFF, 14), signed((word >> 14) & 0x3FFF, 14)


def pack_pair(symbols):
    """56-bit TDATA from ((i0, q0), (i1, q1))."""
    return pack_symbol(*symbols[0]) | (pack_symbol(*symbols[1]) << 28)


def unpack_pair(word):
    return unpack_symbol(word & 0xFFFFFFF), unpack_symbol((word >> 28) & 0xFFFFFFF)


def default_offset(p):
    """Default offset of test phase p: 0, -2, +2, -4, +4, ..."""
    if p == 0:
        return 0
    if p % 2:
        return -(p + 1)
    return p


def unwrap(offset):
    """Map a 12-bit offset into one quadrant, -512 to 511."""
    return ((offset + 512) % 1024) - 512
