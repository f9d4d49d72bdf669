#!/usr/bin/env python3
"""FMA lane unit bench driver"""

import argparse
import itertools
import os
import random
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import test_fp  # noqa: E402
from ldl_fp import NZERO, ONE, PZERO, fma, neg  # noqa: E402

LATENCY = 5
TAG_MASK = 0xFFFF


class Schedule:
    """Cycle-by-cycle stimulus with the results the lane must give."""

    def __init__(self, entries):
        self.entries = entries
        self.stimulus = []
        self.outputs = {}
        self.pending = []
        self.acc = [[None] * entries for _ in range(2)]
        self.issued = 0
        self.first_check = None

    def cycle(self):
        return len(self.stimulus)

    def _commit(self):
        # Apply writes made at the end of earlier cycles
        now = self.cycle()
        keep = []
        for write in self.pending:
            if write[0] < now:
                self.acc[write[1]][write[2]] = write[3]
            else:
                keep.append(write)
        self.pending = keep

    def _word(self, reset_n, valid, x_acc, z_acc, acc_set, write, entry, tag, x, y, z):
        return ((reset_n << 122) | (valid << 121) | (x_acc << 120) | (z_acc << 119) | (acc_set << 118)
                | (write << 117) | (entry << 112) | (tag << 96) | (x << 64) | (y << 32) | z)

    def idle(self, count=1):
        for _ in range(count):
            self._commit()
            self.stimulus.append(self._word(1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0))

    def reset(self, count, rng):
        """Hold reset with junk issues, which must all be dropped."""
        for _ in range(count):
            self._commit()
            now = self.cycle()
            self.pending = [w for w in self.pending if w[4] < now - 3]
            self.outputs = {c: o for c, o in self.outputs.items() if c - LATENCY < now - 4}
            self.stimulus.append(self._word(0, 1, rng.randrange(2), rng.randrange(2), rng.randrange(2), 1,
                                            rng.randrange(self.entries), rng.getrandbits(16),
                                            rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
            if self.first_check is None:
                self.first_check = now + 1

    def readable(self, acc_set, entry):
        return self.acc[acc_set][entry] is not None

    def issue(self, x, y, z, x_acc=0, z_acc=0, acc_set=0, entry=0, write=0):
        self._commit()
        now = self.cycle()
        x_value = self.acc[acc_set][entry] if x_acc else x
        z_value = self.acc[acc_set][entry] if z_acc else z
        if x_value is None or z_value is None:
            raise RuntimeError(f"cycle {now}: read of accumulator {acc_set}.{entry} before any write")
        result = fma(x_value, y, z_value)
        tag = self.issued & TAG_MASK
        self.issued += 1
        self.stimulus.append(self._word(1, 1, x_acc, z_acc, acc_set, write, entry, tag, x, y, z))
        self.outputs[now + LATENCY] = (acc_set, entry, tag, result)
        if write:
            self.pending.append((now + LATENCY - 1, acc_set, entry, result, now))
        return result

    def write_files(self, stimulus_path, expected_path):
        self.idle(LATENCY + 2)
        with open(stimulus_path, "w") as handle:
            for word in self.stimulus:
                handle.write(f"{word:032x}\n")
        checked = 0
        with open(expected_path, "w") as handle:
            for cycle in range(len(self.stimulus)):
                check = 1 if cycle >= self.first_check else 0
                if cycle in self.outputs:
                    acc_set, entry, tag, result = self.outputs[cycle]
                    word = (check << 56) | (1 << 55) | (acc_set << 53) | (entry << 48) | (tag << 32) | result
                    checked += check
                else:
                    word = check << 56
                handle.write(f"{word:016x}\n")
        return len(self.stimulus), checked


def random_normal(rng, low=100, high=155):
    return (rng.randrange(2) << 31) | (rng.randrange(low, high) << 23) | rng.getrandbits(23)


def plain_vectors(schedule, rng, cases, label):
    """Issue free-standing vectors with bubbles and stray writes."""
    start = time.time()
    for a, b, c in cases:
        if rng.random() < 0.08:
            schedule.idle(rng.randrange(1, 4))
        write = 1 if rng.random() < 0.05 else 0
        schedule.issue(a, b, c, acc_set=rng.randrange(2), entry=rng.randrange(schedule.entries), write=write)
    print(f"  {label}: {len(cases)} vectors ({time.time() - start:.1f} s)", flush=True)


def fill_accumulators(schedule, rng):
    for acc_set in range(2):
        for entry in range(schedule.entries):
            schedule.issue(random_normal(rng), ONE, NZERO, acc_set=acc_set, entry=entry, write=1)


def ring(schedule, rng, count, width, mode):
    """Reissue `width` entries round-robin, so each one is read again `width` cycles after its issue."""
    acc_set = rng.randrange(2)
    base = rng.randrange(schedule.entries - width + 1)
    for k in range(count):
        entry = base + k % width
        if mode == "z":
            schedule.issue(random_normal(rng, 115, 140), random_normal(rng, 115, 140), 0, z_acc=1,
                           acc_set=acc_set, entry=entry, write=1)
        elif mode == "x":
            schedule.issue(0, random_normal(rng, 120, 134), random_normal(rng, 110, 145), x_acc=1,
                           acc_set=acc_set, entry=entry, write=1)
        else:
            y = rng.choice((ONE, neg(ONE), random_normal(rng, 124, 130)))
            schedule.issue(0, y, 0, x_acc=1, z_acc=1, acc_set=acc_set, entry=entry, write=1)
        # Reseed an entry that ran off to zero, infinity or NaN, one ring later
        if k % width == width - 1 and rng.random() < 0.02:
            schedule.idle(LATENCY)
            for reseed in range(width):
                schedule.issue(random_normal(rng), ONE, NZERO, acc_set=acc_set, entry=base + reseed, write=1)
            schedule.idle(LATENCY)


def frames(schedule, rng, count):
    """Update frames like the engine's, a phase of NE issues per column, sets alternating."""
    acc_set = 0
    for _ in range(count):
        for entry in range(schedule.entries):
            schedule.issue(PZERO, ONE, PZERO, acc_set=acc_set, entry=entry, write=1)
        for _ in range(6):
            for entry in range(schedule.entries):
                if rng.random() < 0.15:
                    schedule.idle()
                    continue
                u = random_normal(rng, 110, 140)
                l_value = random_normal(rng, 110, 140)
                schedule.issue(neg(u), l_value, 0, z_acc=1, acc_set=acc_set, entry=entry, write=1)
        acc_set ^= 1


def near_reads(schedule, rng, count):
    """Read an entry four and five cycles after its write was issued."""
    for _ in range(count):
        acc_set = rng.randrange(2)
        entry = rng.randrange(schedule.entries)
        other = (entry + 1) % schedule.entries
        schedule.issue(random_normal(rng), ONE, NZERO, acc_set=acc_set, entry=entry, write=1)
        schedule.idle(3)
        schedule.issue(0, ONE, NZERO, x_acc=1, acc_set=acc_set, entry=entry)
        schedule.issue(0, ONE, NZERO, x_acc=1, acc_set=acc_set, entry=entry)
        schedule.issue(PZERO, ONE, 0, z_acc=1, acc_set=acc_set ^ 1, entry=other)


def build_schedule(entries, seed, scale):
    rng = random.Random(seed)
    schedule = Schedule(entries)
    schedule.reset(4, rng)
    schedule.idle(2)
    fill_accumulators(schedule, rng)

    corners = test_fp.corner_values()
    triples = list(itertools.product(corners, repeat=3))
    if scale < 1:
        triples = rng.sample(triples, int(len(triples) * scale))
    plain_vectors(schedule, rng, triples, "corner triples")
    groups = [
        ("half-unit ties", test_fp.tie_cases(rng)),
        ("cancellation", test_fp.cancellation_cases(rng)),
        ("binade carry", test_fp.binade_cases(rng)),
        ("2^-126 threshold", test_fp.threshold_cases(rng)),
        ("overflow", test_fp.overflow_cases(rng)),
        ("far exponents", test_fp.far_cases(rng)),
        ("random", test_fp.random_cases(rng, 60000)),
    ]
    for label, cases in groups:
        if scale < 1:
            cases = rng.sample(cases, max(1, int(len(cases) * scale)))
        plain_vectors(schedule, rng, cases, label)

    start = schedule.cycle()
    count = int(4000 * max(scale, 0.25))
    for width in (5, 6, 9, entries):
        for mode in ("z", "x", "xz"):
            ring(schedule, rng, count // 4, min(width, entries), mode)
    frames(schedule, rng, int(20 * max(scale, 0.25)))
    near_reads(schedule, rng, int(500 * max(scale, 0.25)))
    print(f"  accumulator paths: {schedule.cycle() - start} cycles", flush=True)

    # Reset with operations in flight, then carry on
    for _ in range(6):
        schedule.issue(random_normal(rng), random_normal(rng), random_normal(rng),
                       acc_set=rng.randrange(2), entry=rng.randrange(entries), write=1)
    schedule.reset(4, rng)
    schedule.idle(1)
    fill_accumulators(schedule, rng)
    ring(schedule, rng, 200, 5, "z")
    return schedule


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "ldl_fma.sv"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fma"))
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    configurations = [(12, 1.0), (9, 0.1), (18, 0.1)]

    # Build the benches side by side
    builds = {}
    for entries, _ in configurations:
        folder = os.path.join(arguments.build, f"ne{entries}")
        os.makedirs(folder, exist_ok=True)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O2", "--x-assign", "unique",
                   "--x-initial", "unique", "-j", "1", f"-GNE={entries}", "--top-module", "tb_ldl_fma",
                   "-Mdir", os.path.join(folder, "obj"), "-o", "tb",
                   arguments.rtl, os.path.join(HERE, "tb_ldl_fma.sv")]
        log = open(os.path.join(folder, "build.log"), "w")
        print(f"building NE={entries}", flush=True)
        builds[entries] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, folder)

    # Write the vectors while the benches build
    files = {}
    for index, (entries, scale) in enumerate(configurations):
        print(f"writing vectors for NE={entries}", flush=True)
        schedule = build_schedule(entries, arguments.seed + index, scale)
        folder = builds[entries][2]
        stimulus = os.path.join(folder, "stimulus.hex")
        expected = os.path.join(folder, "expected.hex")
        cycles, checked = schedule.write_files(stimulus, expected)
        files[entries] = (stimulus, expected, cycles, checked)
        print(f"  NE={entries}: {cycles} cycles, {checked} results", flush=True)

    passed = 0
    failed = 0
    for entries, _ in configurations:
        process, log, folder = builds[entries]
        try:
            code = process.wait(timeout=300)
        except subprocess.TimeoutExpired:
            process.kill()
            code = -1
        log.close()
        if code != 0:
            print(f"FAIL NE={entries}: build failed, see {folder}/build.log")
            failed += 1
            continue

        stimulus, expected, cycles, checked = files[entries]
        print(f"running NE={entries}", flush=True)
        log_path = os.path.join(folder, "run.log")
        try:
            code = run([os.path.join(folder, "obj", "tb"), f"+stimulus={stimulus}", f"+expected={expected}",
                        f"+cycles={cycles}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                       log_path, 120)
        except subprocess.TimeoutExpired:
            code = -1
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if "MISMATCH" in line or "cycle" in line:
                print(f"  {line}")

        # Take the counts from the bench's own summary only
        summary = [line for line in lines if line.startswith("bench:") and "results checked" in line and "cycle" not in line]
        done = "bench: done" in lines
        if code != 0 or not done or len(summary) != 1:
            print(f"FAIL NE={entries}: bench did not finish (exit {code}), see {log_path}")
            failed += 1
            continue
        words = summary[0].split()
        seen = int(words[1])
        wrong = int(words[4])
        if seen != checked:
            print(f"FAIL NE={entries}: bench checked {seen} results, {checked} expected")
            failed += 1
            continue
        print(f"NE={entries}: {seen} results checked, {wrong} mismatched", flush=True)
        passed += seen - wrong
        failed += wrong

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
