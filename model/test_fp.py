#!/usr/bin/env python3
"""Self-test of the binary32 fma"""

import itertools
import os
import random
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ldl_fp  # noqa: E402
from ldl_fp import NZERO, ONE, PZERO, QNAN, fma  # noqa: E402

MIN_NORMAL = Fraction(1, 2**126)
OVERFLOW = Fraction(2**128)


def value(x):
    """Return ('nan'|'inf', sign) or ('num', Fraction, sign) for a pattern, subnormals read as zero."""
    negative = x >> 31
    field = (x >> 23) & 0xFF
    frac = x & 0x7FFFFF
    if field == 0xFF:
        return ("nan", negative) if frac else ("inf", negative)
    if field == 0:
        return ("num", Fraction(0), negative)
    magnitude = Fraction(0x800000 | frac) * Fraction(2) ** (field - 150)
    return ("num", -magnitude if negative else magnitude, negative)


def round_to_pattern(exact):
    """Round a nonzero Fraction to 24 significant bits, nearest even, and encode it."""
    negative = exact < 0
    magnitude = -exact if negative else exact
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** power > magnitude:
        power -= 1
    while Fraction(2) ** (power + 1) <= magnitude:
        power += 1
    step = Fraction(2) ** (power - 23)
    units = round(magnitude / step)
    rounded = units * step
    top = 0x80000000 if negative else 0
    if rounded < MIN_NORMAL:
        return top
    if rounded >= OVERFLOW:
        return top | 0x7F800000
    if units == 2**24:
        units //= 2
        power += 1
    return top | ((power + 127) << 23) | (units - 0x800000)


def reference(a, b, c):
    va, vb, vc = value(a), value(b), value(c)
    if "nan" in (va[0], vb[0], vc[0]):
        return QNAN
    product_negative = va[-1] ^ vb[-1]
    if va[0] == "inf" or vb[0] == "inf":
        other = vb if va[0] == "inf" else va
        if other[0] == "num" and other[1] == 0:
            return QNAN
        if vc[0] == "inf" and vc[1] != product_negative:
            return QNAN
        return 0xFF800000 if product_negative else 0x7F800000
    if vc[0] == "inf":
        return 0xFF800000 if vc[1] else 0x7F800000
    product = va[1] * vb[1]
    exact = product + vc[1]
    if exact != 0:
        return round_to_pattern(exact)
    if product == 0 and vc[1] == 0 and product_negative and vc[2]:
        return NZERO
    return PZERO


def pattern(negative, field, frac):
    return (negative << 31) | (field << 23) | frac


def corner_values():
    values = [
        PZERO, NZERO, ONE, ONE | 0x80000000,
        0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
        0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
        0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x3F800001,
        0x3FFFFFFF, 0x3F7FFFFF, 0x40000000, 0xBF000000,
        0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF,
        0x1F800000, 0x5F800000, 0x33800000,
    ]
    return values


def tie_cases(rng):
    """Products that land exactly on a half unit, with an addend that may tip them."""
    cases = []
    for _ in range(3000):
        low = rng.randrange(1, 1 << 12)
        field_a = rng.randrange(64, 190)
        field_b = rng.randrange(64, 190)
        a = pattern(rng.randrange(2), field_a, low << 11)
        b = pattern(rng.randrange(2), field_b, (rng.randrange(1 << 12)) << 11)
        c_field = max(1, min(254, field_a + field_b - 127 - rng.randrange(30, 80)))
        c = pattern(rng.randrange(2), c_field, rng.randrange(1 << 23))
        cases.append((a, b, c))
        cases.append((a, b, c & 0x80000000))
    return cases


def cancellation_cases(rng):
    """Addends that cancel the product exactly or nearly."""
    cases = []
    for _ in range(3000):
        a = pattern(rng.randrange(2), rng.randrange(80, 170), rng.randrange(1 << 23))
        b = pattern(rng.randrange(2), rng.randrange(80, 170), rng.randrange(1 << 23))
        rounded = fma(a, b, NZERO)
        cases.append((a, b, rounded ^ 0x80000000))
        cases.append((a, b, (rounded ^ 0x80000000) + rng.choice((-2, -1, 1, 2))))
    for _ in range(1000):
        a = pattern(rng.randrange(2), rng.randrange(100, 150), rng.randrange(1 << 10) << 13)
        b = pattern(rng.randrange(2), rng.randrange(100, 150), rng.randrange(1 << 10) << 13)
        cases.append((a, b, fma(a, b, NZERO) ^ 0x80000000))
    return cases


def binade_cases(rng):
    """Sums just under a power of two that round up into the next binade."""
    cases = []
    for _ in range(2000):
        field = rng.randrange(2, 250)
        top = pattern(rng.randrange(2), field, 0x7FFFFF)
        shift = rng.randrange(1, 40)
        c_field = max(1, field - 23 - shift // 8)
        c = pattern(top >> 31, c_field, rng.randrange(1 << 23))
        cases.append((top, ONE, c))
        cases.append((ONE, top, c ^ 0x80000000))
        cases.append((pattern(0, 127, 0x7FFFFF), pattern(0, 127, rng.randrange(1, 8)), PZERO))
    return cases


def threshold_cases(rng):
    """Results on both sides of 2^-126."""
    cases = []
    for _ in range(3000):
        field_a = rng.randrange(1, 127)
        field_b = 127 + 1 - field_a + rng.choice((-1, 0, 0, 1))
        field_b = max(1, min(254, field_b))
        a = pattern(rng.randrange(2), field_a, rng.randrange(1 << 23))
        b = pattern(rng.randrange(2), field_b, rng.choice((0, 0x7FFFFF, rng.randrange(1 << 23))))
        c = rng.choice((PZERO, NZERO, 0x00800000, 0x80800000, 0x00800001, 0x80800001,
                        pattern(rng.randrange(2), rng.randrange(1, 4), rng.randrange(1 << 23))))
        cases.append((a, b, c))
    for frac in (0x7FFFFF, 0x7FFFFE, 0x000001, 0):
        for b in (0x00800000, 0x00800001, 0x00FFFFFF, 0x01000000):
            cases.append((pattern(0, 126, frac), b, PZERO))
            cases.append((pattern(1, 126, frac), b, NZERO))
            cases.append((pattern(0, 127, frac), b, 0x80800000))
    return cases


def overflow_cases(rng):
    cases = []
    biggest = 0x7F7FFFFF
    cases.append((biggest, ONE, 0x73000000))
    cases.append((biggest, ONE, 0x72FFFFFF))
    cases.append((biggest, ONE, 0x73000001))
    cases.append((biggest, ONE, biggest))
    cases.append((biggest, 0x40000000, 0xFF7FFFFF))
    cases.append((biggest, biggest, 0xFF800000))
    for _ in range(2000):
        field_a = rng.randrange(128, 255)
        field_b = max(1, min(254, 254 + 127 - field_a + rng.choice((-1, 0, 1))))
        a = pattern(rng.randrange(2), field_a, rng.randrange(1 << 23))
        b = pattern(rng.randrange(2), field_b, rng.randrange(1 << 23))
        c = pattern(rng.randrange(2), rng.randrange(240, 255), rng.randrange(1 << 23))
        cases.append((a, b, c))
    return cases


def far_cases(rng):
    """Exponents far apart in both directions, so the smaller term only sets the sticky bit."""
    cases = []
    for _ in range(4000):
        a = pattern(rng.randrange(2), rng.randrange(1, 255), rng.randrange(1 << 23))
        b = pattern(rng.randrange(2), rng.randrange(1, 255), rng.randrange(1 << 23))
        product_field = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        gap = rng.randrange(20, 60) * rng.choice((-1, 1))
        c_field = max(1, min(254, product_field + gap))
        c = pattern(rng.randrange(2), c_field, rng.choice((0, 0x7FFFFF, rng.randrange(1 << 23))))
        cases.append((a, b, c))
    return cases


def random_cases(rng, count):
    cases = []
    for _ in range(count // 2):
        cases.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
    for _ in range(count - count // 2):
        field_a = rng.randrange(100, 155)
        field_b = rng.randrange(100, 155)
        field_c = max(1, min(254, field_a + field_b - 127 + rng.randrange(-26, 27)))
        cases.append((pattern(rng.randrange(2), field_a, rng.getrandbits(23)),
                      pattern(rng.randrange(2), field_b, rng.getrandbits(23)),
                      pattern(rng.randrange(2), field_c, rng.getrandbits(23))))
    return cases


def main():
    seed = int(os.environ.get("FP_SEED", "1"))
    rng = random.Random(seed)
    start = time.time()
    corners = corner_values()
    groups = [
        ("corner triples", list(itertools.product(corners, repeat=3))),
        ("half-unit ties", tie_cases(rng)),
        ("cancellation", cancellation_cases(rng)),
        ("binade carry", binade_cases(rng)),
        ("2^-126 threshold", threshold_cases(rng)),
        ("overflow", overflow_cases(rng)),
        ("far exponents", far_cases(rng)),
        ("random", random_cases(rng, 60000)),
    ]
    passed = 0
    failed = 0
    for name, cases in groups:
        group_failed = 0
        for a, b, c in cases:
            got = fma(a, b, c)
            want = reference(a, b, c)
            if got == want:
                passed += 1
                continue
            failed += 1
            group_failed += 1
            if group_failed <= 5:
                print(f"  FAIL fma({a:08x}, {b:08x}, {c:08x}) = {got:08x}, expected {want:08x}")
        print(f"{name}: {len(cases)} vectors, {group_failed} failed ({time.time() - start:.1f} s)", flush=True)

    # Check negation, flushing and the conversions
    other_cases = [
        (ldl_fp.neg(ONE), 0xBF800000),
        (ldl_fp.neg(NZERO), PZERO),
        (ldl_fp.flush(0x807FFFFF), NZERO),
        (ldl_fp.flush(0x00000001), PZERO),
        (ldl_fp.flush(0x00800000), 0x00800000),
        (ldl_fp.f2u(1.0), ONE),
        (ldl_fp.f2u(ldl_fp.u2f(0x40490FDB)), 0x40490FDB),
        (int(ldl_fp.fma_array([ONE, 0x40000000], [ONE, 0x40000000], [ONE, NZERO])[1]), 0x40800000),
    ]
    other_failed = 0
    for got, want in other_cases:
        if got == want:
            passed += 1
        else:
            failed += 1
            other_failed += 1
            print(f"  FAIL gave {got:08x}, expected {want:08x}")
    print(f"negation and conversions: {len(other_cases)} checks, {other_failed} failed", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
