#!/usr/bin/env python3
"""Self-test of the pivot reciprocal"""

import os
import random
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ldl_recip import LARGEST_EXPONENT, PINF, QNAN, SIGN, recip, recip_array  # noqa: E402

FRACTIONS = np.arange(1 << 23, dtype=np.int64)
passed = 0
failed = 0
started = time.time()


def report(name, count, bad, example=None):
    global passed, failed
    passed += count - bad
    failed += bad
    line = f"{name}: {count} values, {bad} failed ({time.time() - started:.1f} s)"
    if example is not None:
        line += f", first 0x{example:08X}"
    print(line, flush=True)


def faithful(inputs, outputs):
    """Count results that are not one of the two binary32 values next to 1/d."""
    inputs = inputs.astype(np.int64)
    outputs = outputs.astype(np.int64)
    exponent = (inputs >> 23) & 0xFF
    full = (inputs & 0x7FFFFF) | (1 << 23)

    # Bracket 2^47 / M by exact integer division
    # For M > 2^23 the quotient lies strictly between 2^23 and 2^24 in units
    # of the result's last place, with the result exponent 253 - E.
    low = (1 << 47) // full
    exact = (low * full) == (1 << 47)

    out_exponent = (outputs >> 23) & 0xFF
    out_full = (outputs & 0x7FFFFF) | (1 << 23)
    units = np.where(out_exponent == 254 - exponent, out_full << 1, out_full)
    units = np.where((out_exponent == 253 - exponent) | (out_exponent == 254 - exponent), units, -1)

    good = np.where(exact, units == low, (units == low) | (units == low + 1))
    good &= (outputs & SIGN) == (inputs & SIGN)
    bad = np.flatnonzero(~good)
    return bad.size, (int(inputs[bad[0]]) if bad.size else None)


def sweep(name, negative, exponent):
    inputs = (negative << 31) | (exponent << 23) | FRACTIONS
    outputs = recip_array(inputs)
    bad, example = faithful(inputs, outputs)
    report(name, inputs.size, bad, example)


def sample(name, negative, exponent, count, generator):
    fractions = generator.integers(0, 1 << 23, count, dtype=np.int64)
    inputs = (negative << 31) | (exponent << 23) | fractions
    bad, example = faithful(inputs, recip_array(inputs))
    report(name, count, bad, example)


def specials():
    cases = []

    # Collect zeros and subnormals
    for negative in (0, SIGN):
        for fraction in (0, 1, 2, 0x400000, 0x7FFFFE, 0x7FFFFF, 0x123456):
            cases.append((negative | fraction, negative | PINF))

    # Collect infinities and NaNs
    for negative in (0, SIGN):
        cases.append((negative | PINF, negative))
        for fraction in (1, 0x400000, 0x7FFFFF, 0x2AAAAA):
            cases.append((negative | PINF | fraction, QNAN))

    # Collect pivots of 2^126 and above
    for negative in (0, SIGN):
        for exponent in (LARGEST_EXPONENT + 1, 254):
            for fraction in (0, 1, 0x7FFFFF, 0x555555):
                cases.append((negative | (exponent << 23) | fraction, negative))

    # Collect powers of two
    for negative in (0, SIGN):
        for exponent in range(1, LARGEST_EXPONENT + 1):
            cases.append((negative | (exponent << 23), negative | ((254 - exponent) << 23)))

    inputs = np.array([case[0] for case in cases], dtype=np.uint32)
    expected = np.array([case[1] for case in cases], dtype=np.uint32)
    scalar = np.array([recip(int(x)) for x in inputs], dtype=np.uint32)
    vector = recip_array(inputs)
    wrong = (scalar != expected) | (vector != expected)
    bad = np.flatnonzero(wrong)
    report("special inputs", len(cases), bad.size, int(inputs[bad[0]]) if bad.size else None)


def scalar_agreement(count, seed):
    """Compare the scalar model with the array model on random patterns."""
    rng = random.Random(seed)
    inputs = [rng.getrandbits(32) for _ in range(count)]
    inputs += [(e << 23) | f for e in (1, 127, LARGEST_EXPONENT) for f in (0, 1, 0x1FFFF, 0x20000, 0x7FFFFF)]
    vector = recip_array(np.array(inputs, dtype=np.uint32))
    bad = [x for x, v in zip(inputs, vector) if recip(x) != int(v)]
    report("scalar against array", len(inputs), len(bad), bad[0] if bad else None)


def main():
    generator = np.random.default_rng(7)

    # Sweep every mantissa at three exponents
    sweep("all mantissas, d in [1, 2)", 0, 127)
    sweep("all mantissas, d in [2^-126, 2^-125)", 0, 1)
    sweep(f"all mantissas, d in [2^{LARGEST_EXPONENT - 127}, 2^{LARGEST_EXPONENT - 126})", 0, LARGEST_EXPONENT)
    sweep("all mantissas, d in (-2, -1]", 1, 127)

    # Sample the other exponents and signs
    for negative, exponent in ((1, 1), (1, LARGEST_EXPONENT), (0, 100), (1, 200), (0, 2), (1, 251)):
        sample(f"sample, sign {negative}, exponent {exponent}", negative, exponent, 200000, generator)

    specials()
    scalar_agreement(20000, 11)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
