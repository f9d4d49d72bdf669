"""Binary32 arithmetic of the lanes"""

import struct

ONE = 0x3F800000
PZERO = 0x00000000
NZERO = 0x80000000
QNAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000

SIGN = 0x80000000
MASK = 0xFFFFFFFF


def f2u(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def u2f(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK))[0]


def sign(x):
    return (x >> 31) & 1


def exponent(x):
    return (x >> 23) & 0xFF


def fraction(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent(x) == 0xFF and fraction(x) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == PINF


def is_zero(x):
    """True for zeros and for subnormals, which read as zero."""
    return exponent(x) == 0


def is_finite(x):
    return exponent(x) != 0xFF


def neg(x):
    return (x ^ SIGN) & MASK


def flush(x):
    if exponent(x) == 0:
        return x & SIGN
    return x & MASK


def decode(x):
    """Split a finite nonzero normal into (sign, significand, scale), value = significand * 2**scale."""
    return sign(x), fraction(x) | 0x800000, exponent(x) - 150


def pack(negative, significand, scale):
    """Round significand * 2**scale to 24 bits, nearest even, then flush or overflow."""
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = significand << (24 - length)
        scale -= 24 - length

    # Biased exponent of kept * 2**scale with kept in [2^23, 2^24)
    biased = scale + 150
    top = SIGN if negative else 0
    if biased < 1:
        return top
    if biased > 254:
        return top | PINF
    return top | (biased << 23) | (kept & 0x7FFFFF)


def fma(a, b, c):
    """a*b + c on bit patterns with one rounding."""
    a &= MASK
    b &= MASK
    c &= MASK

    # Propagate NaN operands
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN

    product_negative = sign(a) ^ sign(b)
    a_zero = is_zero(a)
    b_zero = is_zero(b)
    c_zero = is_zero(c)

    # Resolve infinite operands
    if is_inf(a) or is_inf(b):
        if a_zero or b_zero:
            return QNAN
        if is_inf(c) and sign(c) != product_negative:
            return QNAN
        return SIGN | PINF if product_negative else PINF
    if is_inf(c):
        return c

    # Add signed zeros by the IEEE rule for round to nearest
    if a_zero or b_zero:
        if c_zero:
            return SIGN if (product_negative and sign(c)) else PZERO
        return c
    sa, ma, ea = decode(a)
    sb, mb, eb = decode(b)
    product = ma * mb
    product_scale = ea + eb
    if c_zero:
        return pack(product_negative, product, product_scale)

    # Align both terms to the smaller scale and add exactly
    sc, mc, ec = decode(c)
    scale = min(product_scale, ec)
    total = (-product if product_negative else product) << (product_scale - scale)
    total += (-mc if sc else mc) << (ec - scale)
    if total == 0:
        return PZERO
    return pack(total < 0, abs(total), scale)


def mul(a, b):
    return fma(a, b, NZERO)


def add(a, c):
    return fma(a, ONE, c)


def fma_array(a, b, c):
    """Element-wise fma over equal-length sequences, as a numpy uint32 array."""
    import numpy as np

    a = np.asarray(a, dtype=np.uint32).ravel()
    b = np.asarray(b, dtype=np.uint32).ravel()
    c = np.asarray(c, dtype=np.uint32).ravel()
    return np.fromiter((fma(int(x), int(y), int(z)) for x, y, z in zip(a, b, c)), dtype=np.uint32, count=a.size)
