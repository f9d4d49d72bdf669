#!/usr/bin/env python3
"""Pivot unit bench driver"""

import os
import random
import re
import subprocess
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "pivot", "pivot")
THREADS = os.environ.get("BENCH_THREADS", "2")
TIMEOUT = 300
LOOP_LIMIT = 13

sys.path.insert(0, os.path.join(ROOT, "model"))

from ldl_fp import NZERO, fma, neg  # noqa: E402
from ldl_recip import recip  # noqa: E402

PINF = 0x7F800000
QNAN = 0x7FC00000
started = time.time()


def say(text):
    print(f"[{time.time() - started:5.1f} s] {text}", flush=True)


def bits(value):
    return int(np.float32(value).view(np.uint32))


def check_code(d):
    exponent = (d >> 23) & 0xFF
    if exponent == 0:
        return 1
    if exponent == 0xFF:
        return 2
    if exponent >= 253:
        return 3
    return 0


def factor(lower, size):
    """Right-looking LDL^T of the lower triangle; returns (code, the 8 read-out columns)."""
    v = [row[:] for row in lower]
    scaled = [[0] * 6 for _ in range(6)]
    reciprocals = [0] * 6
    for c in range(size):
        d = v[c][c]
        code = check_code(d)
        if code:
            return code, None
        reciprocals[c] = recip(d)
        for r in range(c + 1, size):
            scaled[r][c] = fma(v[r][c], reciprocals[c], NZERO)
        for r in range(c + 1, size):
            for s in range(c + 1, r + 1):
                v[r][s] = fma(neg(v[r][c]), scaled[s][c], v[r][s])

    # Lay the columns out as the diagonal slot holds them
    columns = []
    for s in range(8):
        column = [0] * 8
        if s < size:
            column[s] = v[s][s]
            for r in range(s + 1, size):
                column[r] = scaled[r][s]
            column[6] = reciprocals[s]
        columns.append(column)
    return 0, columns


def spd_block(rng, size):
    """A random symmetric positive definite block, with a random scale."""
    factor_matrix = rng.normal(size=(size, size))
    matrix = factor_matrix @ factor_matrix.T + rng.uniform(0.01, size) * np.eye(size)
    matrix *= 10.0 ** rng.integers(-20, 21)
    return [[bits(matrix[r][s]) if r < size and s < size else 0 for s in range(6)] for r in range(6)]


def indefinite_block(rng, size):
    """A random symmetric block whose pivots pass the checks but may be negative."""
    while True:
        matrix = rng.normal(size=(size, size)) * 10.0 ** rng.integers(-3, 4)
        matrix = matrix + matrix.T
        lower = [[bits(matrix[r][s]) if r < size and s < size else 0 for s in range(6)] for r in range(6)]
        if factor(lower, size)[0] == 0:
            return lower


def error_blocks(rng):
    """Blocks that stop at a chosen pivot, with the code they must give."""
    blocks = []
    for size in (3, 6):
        # Fail at the first pivot
        for pivot in (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF):
            blocks.append((size, {(0, 0): pivot}, 1))
        for pivot in (PINF, 0xFF800000, QNAN, 0xFFC00001):
            blocks.append((size, {(0, 0): pivot}, 2))
        for pivot in (253 << 23, 0xFE800000, 0x7F7FFFFF):
            blocks.append((size, {(0, 0): pivot}, 3))

        # Cancel the second pivot to exactly zero
        blocks.append((size, {(0, 0): bits(4.0), (1, 0): bits(4.0), (1, 1): bits(4.0)}, 1))

        # Overflow the second pivot to infinity, and make it NaN
        blocks.append((size, {(0, 0): bits(1e-30), (1, 0): bits(1e30), (1, 1): bits(1.0)}, 2))
        blocks.append((size, {(0, 0): bits(1.0), (1, 0): PINF, (1, 1): PINF}, 2))

        # Let the second pivot underflow below 2^-126
        tiny = bits(2.0**-110)
        blocks.append((size, {(0, 0): tiny, (1, 0): tiny, (1, 1): tiny + 1}, 1))

        # Leave the last pivot huge or subnormal
        last = size - 1
        blocks.append((size, {(last, last): bits(2.0**127)}, 3))
        blocks.append((size, {(last, last): bits(1e-39)}, 1))

    # Fill in the rest of each block with a well-conditioned diagonal
    result = []
    for size, given, code in blocks:
        lower = [[0] * 6 for _ in range(6)]
        for r in range(size):
            lower[r][r] = bits(rng.uniform(1.0, 2.0))
        for (r, s), value in given.items():
            lower[r][s] = value
        result.append((size, lower, code))
    return result


def write_block(handle, rng, number, size, lower):
    code, columns = factor(lower, size)
    entries = [(r, s) for r in range(size) for s in range(r + 1)]
    rng.shuffle(entries)
    handle.write(f"block {number} {size} {len(entries)} {code}\n")
    for r, s in entries:
        handle.write(f"{r} {s} {lower[r][s]:08x} {rng.choice((0, 0, 0, 1, 2))}\n")
    for s in range(8):
        column = columns[s] if columns else [0] * 8
        handle.write(" ".join(f"{value:08x}" for value in column) + "\n")
    return code


def make_vectors(path):
    generator = np.random.default_rng(61)
    order = random.Random(62)
    blocks = []
    for _ in range(150):
        blocks.append((3, spd_block(generator, 3)))
        blocks.append((6, spd_block(generator, 6)))
    for _ in range(40):
        blocks.append((3, indefinite_block(generator, 3)))
        blocks.append((6, indefinite_block(generator, 6)))
    blocks += [(size, lower) for size, lower, _ in error_blocks(generator)]
    order.shuffle(blocks)

    counts = {}
    with open(path, "w") as handle:
        for number, (size, lower) in enumerate(blocks):
            code = write_block(handle, order, number, size, lower)
            counts[code] = counts.get(code, 0) + 1
    return len(blocks), counts


def main():
    os.makedirs(BUILD, exist_ok=True)
    vectors = os.path.join(BUILD, "blocks.txt")

    say("writing blocks and their factors from the model")
    count, codes = make_vectors(vectors)
    say(f"{count} blocks, by expected code {dict(sorted(codes.items()))}")

    # Build the bench with the real lane
    say("building the bench")
    sources = [os.path.join(ROOT, "rtl", name) for name in ("ldl_fma.sv", "ldl_recip.sv", "ldl_pivot.sv")]
    build = subprocess.run(
        [
            "verilator", "--binary", "--timing", "--assert", "-j", THREADS, "--build-jobs", THREADS,
            "-Wno-fatal", "--top-module", "tb_pivot",
            "--Mdir", os.path.join(BUILD, "obj"), "-o", "tb_pivot",
            *sources, os.path.join(HERE, "tb_pivot.sv"),
        ],
        capture_output=True, text=True, timeout=TIMEOUT,
    )
    if build.returncode != 0:
        print(build.stdout[-3000:], build.stderr[-3000:])
        print("0 passed, 1 failed")
        return 1

    # Run it and read its summary
    say("running the bench")
    output = []
    with subprocess.Popen(
        ["timeout", str(TIMEOUT), os.path.join(BUILD, "obj", "tb_pivot"), f"+vectors={vectors}"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
    ) as bench:
        for line in bench.stdout:
            output.append(line)
            say(line.rstrip())
        code = bench.wait(timeout=TIMEOUT)
    text = "".join(output)
    match = re.search(r"pivot bench: (\d+) blocks, (\d+) passed, (\d+) failed", text)
    loop = re.search(r"pivot loop (\d+) cycles", text)
    if code != 0 or not match or not loop:
        print("0 passed, 1 failed")
        return 1
    blocks, passed, failed = (int(group) for group in match.groups())
    if blocks != count:
        say(f"the bench read {blocks} blocks, not {count}")
        failed += 1
    if int(loop.group(1)) > LOOP_LIMIT:
        say(f"the pivot loop is over {LOOP_LIMIT} cycles")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
