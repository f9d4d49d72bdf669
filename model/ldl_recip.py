"""Pivot reciprocal"""

import numpy as np

SIGN = 0x80000000
PINF = 0x7F800000
QNAN = 0x7FC00000
MASK = 0xFFFFFFFF

SEGMENTS = 64
OFFSET_BITS = 9
ERROR_SHIFT = 11
ERROR_WINDOW = 27
LARGEST_EXPONENT = 252

# Build the seed table
# Each segment holds the chord of 1/m over [1 + i/64, 1 + (i+1)/64). The
# intercept is lowered by two units of 2^-16 so that the seed error is
# centred, which keeps the Newton-Raphson error term inside its 16-bit window.
INTERCEPT = np.array([((1 << 22) + (64 + i) // 2) // (64 + i) - 2 for i in range(SEGMENTS)], dtype=np.int64)
SLOPE = np.array(
    [((1 << 22) + (64 + i) * (65 + i) // 2) // ((64 + i) * (65 + i)) for i in range(SEGMENTS)], dtype=np.int64
)


def significand(fraction):
    """2^24 / m to 24 bits for m = 1 + fraction / 2^23, on an int or an int64 array."""
    # Look up the linear seed
    index = fraction >> 17
    offset = (fraction >> 8) & ((1 << OFFSET_BITS) - 1)
    seed = INTERCEPT[index] - ((SLOPE[index] * offset) >> OFFSET_BITS)

    # Form 1 - m * seed from the low product bits
    # Only the low 27 bits of the product are kept, because m * seed lies
    # within 2^-13 of one and the bits above the window are known.
    product = ((fraction | (1 << 23)) * seed) & ((1 << ERROR_WINDOW) - 1)
    signed = (product ^ (1 << (ERROR_WINDOW - 1))) - (1 << (ERROR_WINDOW - 1))
    error = signed >> ERROR_SHIFT

    # Apply one Newton-Raphson step
    refined = (seed << 28) - seed * error

    # Round to 24 bits of 1/m
    return (refined + (1 << 19)) >> 20


def recip(d):
    """Reciprocal of a binary32 bit pattern."""
    d &= MASK
    negative = d & SIGN
    exponent = (d >> 23) & 0xFF
    fraction = d & 0x7FFFFF

    # Handle the special inputs
    if exponent == 0:
        return negative | PINF
    if exponent == 0xFF:
        return QNAN if fraction else negative
    if exponent > LARGEST_EXPONENT:
        return negative

    # Let the rounding carry lift the exponent for a power of two
    return negative | (((LARGEST_EXPONENT - exponent) << 23) + int(significand(fraction)))


def recip_array(d):
    """Element-wise recip over a uint32 array."""
    d = np.asarray(d, dtype=np.uint32).astype(np.int64)
    negative = d & SIGN
    exponent = (d >> 23) & 0xFF
    fraction = d & 0x7FFFFF

    normal = negative | (((LARGEST_EXPONENT - exponent) << 23) + significand(fraction))
    result = np.where(exponent > LARGEST_EXPONENT, negative, normal)
    result = np.where(exponent == 0xFF, np.where(fraction != 0, QNAN, negative), result)
    result = np.where(exponent == 0, negative | PINF, result)
    return result.astype(np.uint32)
