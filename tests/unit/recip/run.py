#!/usr/bin/env python3
"""Reciprocal unit bench driver"""

import os
import re
import subprocess
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "pivot", "recip")
THREADS = os.environ.get("BENCH_THREADS", "2")
TIMEOUT = 300

sys.path.insert(0, os.path.join(ROOT, "model"))

from ldl_recip import recip_array  # noqa: E402

started = time.time()


def say(text):
    print(f"[{time.time() - started:5.1f} s] {text}", flush=True)


def hex_columns(values):
    """Eight ASCII hex digits for each uint32, as an (N, 8) byte array."""
    digits = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)
    values = values.astype(np.uint32)
    shifts = np.arange(28, -4, -4, dtype=np.uint32)
    return digits[(values[:, None] >> shifts) & 0xF]


def make_vectors(path):
    generator = np.random.default_rng(2024)
    groups = []

    # Sweep every mantissa of [1, 2) back to back
    groups.append(((127 << 23) | np.arange(1 << 23, dtype=np.uint32), 0))

    # Sample the extreme exponents and both signs
    for exponent in (1, 252):
        fractions = generator.integers(0, 1 << 23, 100000, dtype=np.uint32)
        signs = generator.integers(0, 2, 100000, dtype=np.uint32) << 31
        groups.append((signs | (exponent << 23) | fractions, 0))

    # Sample any pattern, with idle gaps
    groups.append((generator.integers(0, 1 << 32, 200000, dtype=np.uint32), None))

    # Add zeros, subnormals, infinities, NaNs, huge pivots and powers of two
    special = []
    for sign in (0, 1 << 31):
        special += [sign, sign | 1, sign | 0x7FFFFF, sign | 0x7F800000, sign | 0x7F800001, sign | 0x7FFFFFFF]
        special += [sign | 0x7FC00000, sign | (253 << 23), sign | (254 << 23) | 0x7FFFFF]
        special += [sign | (exponent << 23) for exponent in range(1, 253)]
    groups.append((np.array(special, dtype=np.uint32), None))

    inputs = np.concatenate([group[0] for group in groups])
    gaps = np.concatenate(
        [
            np.zeros(group[0].size, dtype=np.int64)
            if group[1] == 0
            else generator.choice([0, 0, 0, 1, 2, 5], group[0].size)
            for group in groups
        ]
    )
    expected = recip_array(inputs)

    lines = np.empty((inputs.size, 20), dtype=np.uint8)
    lines[:, 0:8] = hex_columns(inputs)
    lines[:, 8] = ord(" ")
    lines[:, 9:17] = hex_columns(expected)
    lines[:, 17] = ord(" ")
    lines[:, 18] = ord("0") + gaps
    lines[:, 19] = ord("\n")
    with open(path, "wb") as handle:
        handle.write(lines.tobytes())
    return inputs.size


def main():
    os.makedirs(BUILD, exist_ok=True)
    vectors = os.path.join(BUILD, "vectors.txt")

    say("writing vectors from the model")
    count = make_vectors(vectors)
    say(f"{count} vectors in {vectors}")

    # Build the bench
    say("building the bench")
    build = subprocess.run(
        [
            "verilator", "--binary", "--timing", "-j", THREADS, "--build-jobs", THREADS,
            "-Wno-fatal", "--top-module", "tb_recip",
            "--Mdir", os.path.join(BUILD, "obj"), "-o", "tb_recip",
            os.path.join(ROOT, "rtl", "ldl_recip.sv"),
            os.path.join(HERE, "tb_recip.sv"),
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
        ["timeout", str(TIMEOUT), os.path.join(BUILD, "obj", "tb_recip"), f"+vectors={vectors}"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
    ) as bench:
        for line in bench.stdout:
            output.append(line)
            say(line.rstrip())
        code = bench.wait(timeout=TIMEOUT)
    match = re.search(r"recip bench: (\d+) vectors, (\d+) passed, (\d+) failed", "".join(output))
    if code != 0 or not match:
        print("0 passed, 1 failed")
        return 1
    sent, passed, failed = (int(group) for group in match.groups())
    if sent != count or passed + failed != count:
        say(f"the bench saw {sent} vectors and {passed + failed} results, not {count}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
