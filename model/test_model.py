#!/usr/bin/env python3
"""Self-test of the job model"""

import os
import sys
import time
import traceback

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import ldl_model as model  # noqa: E402
from ldl_fp import NZERO, PZERO, fma, neg, u2f  # noqa: E402
from ldl_recip import recip  # noqa: E402

TOLERANCE = 1e-4

EXPECTED_STOPS = {
    "err_zero": (model.PIVOT_ZERO, 2, False),
    "err_zero_sub": (model.PIVOT_ZERO, 1, False),
    "err_inf": (model.PIVOT_NONFINITE, 2, False),
    "err_nan": (model.PIVOT_NONFINITE, 3, False),
    "err_huge": (model.PIVOT_HUGE, 1, False),
    "err_struct_code": (model.STRUCT, 2, False),
    "err_struct_index": (model.STRUCT, 2, False),
    "err_struct_width": (model.STRUCT, 3, False),
    "err_struct_order": (model.STRUCT, 1, False),
    "err_struct_below": (model.STRUCT, 2, False),
    "err_struct_range": (model.STRUCT, 3, False),
    "err_struct_header": (model.STRUCT, 2, False),
    "err_struct_tlast_early": (model.STRUCT, 1, False),
    "err_struct_tlast_late": (model.STRUCT, 1, False),
    "err_struct_count": (model.STRUCT, 1, False),
    "err_struct_leftover": (model.STRUCT, 2, False),
    "err_live": (model.LIVE_OVERFLOW, 0, True),
    "err_live_solve": (model.LIVE_OVERFLOW, 2, False),
    "err_live_copy": (model.LIVE_OVERFLOW, 82, False),
    "err_stage": (model.STAGE_OVERFLOW, 2, False),
    "seq_err/1": (model.PIVOT_HUGE, 2, False),
}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def run(self, name, function, *args):
        try:
            message = function(*args)
        except Exception:
            message = "exception\n" + traceback.format_exc()
        if message:
            self.failed += 1
            print(f"FAIL {name}: {message}", flush=True)
        else:
            self.passed += 1
            print(f"ok   {name}", flush=True)


# Dense forms

def offsets_of(widths):
    return np.concatenate([[0], np.cumsum(widths)]).astype(int)


def dense_input(job):
    """H in float64 from the original lower blocks, mirrored."""
    widths = job.sizes()
    offsets = offsets_of(widths)
    h = np.zeros((offsets[-1], offsets[-1]))
    for k, column in enumerate(job.columns):
        ok = offsets[k]
        for r in range(column.width):
            for s in range(r + 1):
                h[ok + r, ok + s] = h[ok + s, ok + r] = u2f(column.diagonal[r][s])
        for (row, size), block in zip(column.rows, column.blocks):
            oi = offsets[row]
            for r in range(size):
                for s in range(column.width):
                    h[oi + r, ok + s] = h[ok + s, oi + r] = u2f(block[r][s])
    return h


def dense_factors(job, packets):
    """L and D in float64 from decoded egress packets."""
    widths = job.sizes()
    offsets = offsets_of(widths)
    size = offsets[-1]
    lower = np.eye(size)
    diagonal = np.zeros(size)
    for packet in packets:
        k = packet.column
        ok = offsets[k]
        width = widths[k]
        row, block = packet.blocks[0]
        if row != k:
            raise ValueError(f"packet {k}: diagonal block row {row}")
        for s in range(width):
            diagonal[ok + s] = u2f(block[s][s])
            for r in range(s + 1, width):
                lower[ok + r, ok + s] = u2f(block[r][s])
            for r in range(s):
                if block[r][s] != PZERO:
                    raise ValueError(f"packet {k}: nonzero above the diagonal")
        for row, block in packet.blocks[1:]:
            oi = offsets[row]
            for r in range(len(block)):
                for s in range(width):
                    lower[oi + r, ok + s] = u2f(block[r][s])
    return lower, diagonal


def reference_ldl(h):
    size = h.shape[0]
    lower = np.eye(size)
    diagonal = np.zeros(size)
    for j in range(size):
        diagonal[j] = h[j, j] - np.dot(lower[j, :j] ** 2, diagonal[:j])
        column = h[j + 1:, j] - lower[j + 1:, :j] @ (lower[j, :j] * diagonal[:j])
        lower[j + 1:, j] = column / diagonal[j]
    return lower, diagonal


# Left-looking recomputation

def factor_left(job):
    """Recompute every factor entry by entry, each target just before its use, in the same per-entry order."""
    widths = job.sizes()
    structure = [[row for row, _ in column.rows] for column in job.columns]
    uppers = {}
    lowers = {}
    factors = []
    for k, column in enumerate(job.columns):
        width = column.width
        contributors = {}
        for row in [k] + structure[k]:
            contributors[row] = [j for j in range(k) if k in structure[j] and row in structure[j]]

        def initial(row, values, rows):
            sources = contributors[row]
            out = [[PZERO] * width for _ in range(rows)]
            for r in range(rows):
                for s in range(width):
                    t = PZERO if sources else NZERO
                    for j in sources:
                        u = uppers[(row, j)][r]
                        lk = lowers[(k, j)][s]
                        for m in range(widths[j]):
                            t = fma(neg(u[m]), lk[m], t)
                    out[r][s] = fma(values[r][s], 0x3F800000, t)
            return out

        # Pivot in Crout order
        v0 = initial(k, column.diagonal, width)
        final = [[PZERO] * width for _ in range(width)]
        lower = [[PZERO] * width for _ in range(width)]
        inverse = [PZERO] * width
        for s in range(width):
            for r in range(s, width):
                x = v0[r][s]
                for c in range(s):
                    x = fma(neg(final[r][c]), lower[s][c], x)
                final[r][s] = x
            if model.pivot_check(final[s][s]):
                raise ValueError(f"column {k}: pivot error in a case without one")
            inverse[s] = recip(final[s][s])
            for r in range(s + 1, width):
                lower[r][s] = fma(final[r][s], inverse[s], NZERO)
        out = [[PZERO] * width for _ in range(width)]
        for s in range(width):
            out[s][s] = final[s][s]
            for r in range(s + 1, width):
                out[r][s] = lower[r][s]

        # Solve each block row by row
        lowers[(k, k)] = lower
        uppers[(k, k)] = None
        blocks = []
        for (row, size), values in zip(column.rows, column.blocks):
            v = initial(row, values, size)
            upper = [[PZERO] * width for _ in range(size)]
            result = [[PZERO] * width for _ in range(size)]
            for r in range(size):
                for s in range(width):
                    x = v[r][s]
                    for c in range(s):
                        x = fma(neg(upper[r][c]), lower[s][c], x)
                    upper[r][s] = x
                    result[r][s] = fma(x, inverse[s], NZERO)
            uppers[(row, k)] = upper
            lowers[(row, k)] = result
            blocks.append((row, result))
        factors.append([(k, out)] + blocks)
    return factors


# Slot count by events

def simulate_slots(job):
    """Allocate and free slot numbers event by event, the previous diagonal and L slots held until the next column ends."""
    free = list(range(1024))
    used = set()
    peak = [0]

    def allocate():
        slot = free.pop(0)
        used.add(slot)
        peak[0] = max(peak[0], len(used))
        return slot

    def release(slot):
        used.remove(slot)
        free.append(slot)

    targets = {}
    waiting = []
    for k, column in enumerate(job.columns):
        diagonal = allocate()
        upper = [allocate() for _ in column.rows]
        lower = [allocate() for _ in column.rows]
        for key in [key for key in targets if key[1] == k]:
            release(targets.pop(key))
        rows = [row for row, _ in column.rows]
        for a, row_k in enumerate(rows):
            for row_i in rows[a:]:
                if (row_i, row_k) not in targets:
                    targets[(row_i, row_k)] = allocate()
        for slot in upper + waiting:
            release(slot)
        waiting = [diagonal] + lower
    return peak[0]


# Checks

def check_formats():
    """Compare a one-column job's beats with the field tables."""
    job = model.Job([model.Column(3, [], [[0x3F800000, 0, 0], [0, 0x40000000, 0], [0, 0, 0x40800000]], [])])
    beats = model.encode_ingress(job, 0x12)
    expected = [
        (1, 0x5354120000000000),
        (0, 0xC003000000000000),
        (0, 0xB003030000000000),
        (0, 0x000000003F800000),
        (0, 0x0000000000000000),
        (0, 0x4000000000000000),
        (0, 0x0000000000000000),
        (0, 0x0000000000000000),
        (1, 0x0000000040800000),
    ]
    if beats != expected:
        return f"ingress {beats}"
    result = model.run(job, 0x12)
    if result.beats[0] != (0, 0xE012010000070000) or result.beats[-1] != (1, 0x5E12000000000000):
        return f"egress header or status {result.beats[0]} {result.beats[-1]}"
    if result.beats[1:-1] != [(0, word) for _, word in expected[2:]]:
        return "egress values"

    # Check structure words and a stop status
    column = model.Column(6, [(1, 3), (2, 6), (3, 3)], None, None)
    words = model.structure_beats(column.rows)
    if words != [0x0600000203000001, 0x0000000003000003]:
        return f"structure {[hex(w) for w in words]}"
    if model.status_beat(0x34, model.STRUCT, 7) != (1, 0x5E34040000000007):
        return "stop status"
    return None


def check_pivot_limits():
    table = {
        0x7E7FFFFF: model.NONE,
        0x7E800000: model.PIVOT_HUGE,
        0xFEC00000: model.PIVOT_HUGE,
        0x00800000: model.NONE,
        0x007FFFFF: model.PIVOT_ZERO,
        0x80000000: model.PIVOT_ZERO,
        0x7F800000: model.PIVOT_NONFINITE,
        0x7FC00000: model.PIVOT_NONFINITE,
        0xBF800000: model.NONE,
    }
    wrong = {hex(d): model.pivot_check(d) for d, code in table.items() if model.pivot_check(d) != code}
    return f"codes {wrong}" if wrong else None


def check_accuracy(run):
    packets, stop = model.decode_egress(run.result.beats)
    if stop is not None or len(packets) != run.cols:
        return f"{len(packets)} packets, stop {stop}"
    if any(p.tag != run.tag or p.code or p.column != k for k, p in enumerate(packets)):
        return "packet tag, code or order"
    h = dense_input(run.job)
    lower, diagonal = dense_factors(run.job, packets)
    ref_lower, ref_diagonal = reference_ldl(h)
    balance = np.sqrt(np.abs(ref_diagonal))
    error_l = np.max(np.abs(lower - ref_lower) * balance[None, :] / balance[:, None])
    error_d = np.max(np.abs(diagonal - ref_diagonal) / np.abs(ref_diagonal))
    scale = np.sqrt(np.abs(np.diag(h)))
    residual = lower @ np.diag(diagonal) @ lower.T - h
    error_h = np.max(np.abs(residual) / scale[:, None] / scale[None, :])
    print(f"     L {error_l:.2e}  D {error_d:.2e}  LDL^T-H {error_h:.2e}", flush=True)
    if max(error_l, error_d, error_h) > TOLERANCE:
        return f"errors L {error_l:.3g}, D {error_d:.3g}, H {error_h:.3g} over {TOLERANCE}"
    return None


def check_round_trip(run):
    decoded = model.decode_ingress(run.beats, run.tag, run.cols)
    if decoded != run.job:
        return "decoded job differs"
    if model.encode_ingress(decoded, run.tag) != run.beats:
        return "re-encoded ingress differs"
    packets, _ = model.decode_egress(run.result.beats)
    beats = []
    for packet in packets:
        k = packet.column
        column = run.job.columns[k]
        beats += model.egress_packet(packet.tag, k, column.width, column.rows, packet.blocks[0][1],
                                     [block for _, block in packet.blocks[1:]])
    if beats != run.result.beats:
        return "re-encoded egress differs"
    return None


def check_order(run):
    packets, _ = model.decode_egress(run.result.beats)
    alternative = factor_left(run.job)
    for packet, blocks in zip(packets, alternative):
        if packet.blocks != blocks:
            return f"column {packet.column} differs"
    return None


def check_stop(name, run):
    code, column, include = EXPECTED_STOPS[name]
    result = run.result
    if (result.code, result.column) != (code, column):
        return f"got code {result.code} column {result.column}, want {code} {column}"
    packets, stop = model.decode_egress(result.beats)
    if stop != (run.tag, code, column):
        return f"stop status {stop}"
    sent = column + 1 if include else column
    if [p.column for p in packets] != list(range(sent)):
        return f"sent columns {[p.column for p in packets]}"
    if run.stage > model.STAGE_BEATS or run.live > model.SLOTS:
        return "host bounds over the limits"
    return None


def check_live(run):
    formula = model.live_slots(run.job)
    events = simulate_slots(run.job)
    if formula != events:
        return f"live_slots {formula}, simulation {events}"
    return None


def check_overflow_point(run):
    """LIVE_OVERFLOW must fall on the first target that does not fit beside column 0's 25 slots."""
    expected = model.SLOTS - (2 * len(run.job.columns[0].rows) + 1)
    if run.result.pair_updates != expected:
        return f"{run.result.pair_updates} updates before the stop, want {expected}"
    return None


def check_limits(run):
    run.job.check()
    live = model.live_slots(run.job)
    stage = model.staged_beats(run.job)
    if live > model.SLOTS or stage > model.STAGE_BEATS:
        return f"live {live}, staged {stage}"
    if (run.live, run.stage) != (live, stage):
        return f"cfg bounds {run.live} {run.stage}, want {live} {stage}"
    return None


def check_sequence(case):
    """A later job is not refused its tag, and its search finds its own start beat from any place after the previous one's."""
    stream = []
    previous = None
    offset = 0
    for run in case.runs:
        if previous is not None:
            if previous.result.code and run.tag == previous.tag:
                return f"tag {run.tag:#04x} of the stopped job before it is refused"
            joined = stream + run.beats
            for place in range(offset + 1, len(stream) + 1):
                try:
                    start = model.find_start(joined, run.tag, place)
                except model.StreamError:
                    start = None
                if start != len(stream):
                    return f"a search from beat {place} takes beat {start}, not the job's own start beat {len(stream)}"
        offset = len(stream)
        stream += run.beats
        previous = run
    return None


def check_sequence_faults():
    """The sequence check must fail on a reused stopped tag and on a start beat of the next job inside the stream before it."""
    first = gen_cases.base_job(1202)
    first.columns[2].diagonal[1][1] = gen_cases.HUGE_PIVOT
    second = gen_cases.make_job([3], set(), np.random.default_rng(1206))
    stopped = gen_cases.finish(first, 0x61)
    if not check_sequence(gen_cases.Case("reused", [stopped, gen_cases.finish(second, 0x61)])):
        return "the tag of a stopped job passed"

    # Place a start beat of the next job at a packet boundary of the first job's stream
    beats = list(stopped.beats)
    _, end = gen_cases.packet_span(beats, 4)
    beats.insert(end, model.start_beat(0x62))
    stray = gen_cases.Run(0x61, stopped.cols, beats, stopped.live, stopped.stage, stopped.result, first)
    if not check_sequence(gen_cases.Case("stray", [stray, gen_cases.finish(second, 0x62)])):
        return "a start beat at a packet boundary of the earlier stream passed"
    return None


def check_boundaries():
    """Only a beat at a packet boundary can be a start beat, and a start beat is a packet of its own."""
    start = model.start_beat(0x2A)[1]
    beats = [(0, start), (0, start), (1, 0), (1, start), (0, 0xC0), (0, start), (1, 0)]
    want = [True, True, True, True, True, False, False]
    got = list(model.boundaries(beats))
    if got != want:
        return f"boundaries {got}, want {want}"
    positions = [model.find_start(beats, 0x2A, place) for place in range(4)]
    if positions != [0, 1, 3, 3]:
        return f"start beats {positions}"
    try:
        position = model.find_start(beats, 0x2A, 4)
    except model.StreamError:
        return None
    return f"beat {position} inside a packet taken as a start beat"


def check_stopped_stream():
    """A value beat of a stopped job that reads as the next job's start beat is dropped with the rest."""
    # Put 0x53542A00 in row 1 and +0.0 in row 0 of block column 2 in column 4's first block below
    first = gen_cases.base_job(1204)
    block = first.columns[4].blocks[0]
    block[0][2] = PZERO
    block[1][2] = 0x53542A00
    beats = model.encode_ingress(first, 0x15)
    lookalike = [n for n, (tlast, data) in enumerate(beats) if data == 0x53542A0000000000 and not tlast]
    if len(lookalike) != 1:
        return f"look-alike beats at {lookalike}"

    second = gen_cases.finish(gen_cases.make_job([6], set(), np.random.default_rng(1205)), 0x2A)
    joined = beats + second.beats
    for place in range(1, len(beats) + 1):
        position = model.find_start(joined, 0x2A, place)
        if position != len(beats):
            return f"a search from beat {place} takes beat {position}, the next job's start beat is beat {len(beats)}"
    result = model.run_stream(joined, 0x2A, 1, 1)
    if result.code or result.beats != second.result.beats:
        return "the next job's egress differs from its own"
    return None


def check_files(case):
    stale = []
    for name, text in gen_cases.case_files(case).items():
        path = os.path.join(gen_cases.CASE_DIR, name)
        if not os.path.exists(path):
            stale.append(f"{name} missing")
            continue
        with open(path) as handle:
            if handle.read() != text:
                stale.append(name)
    return ", ".join(stale) if stale else None


def main():
    begin = time.time()
    checks = Checks()
    checks.run("stream formats", check_formats)
    checks.run("pivot limits", check_pivot_limits)
    checks.run("packet boundaries", check_boundaries)
    checks.run("stopped stream", check_stopped_stream)
    checks.run("sequence faults", check_sequence_faults)

    for case in gen_cases.build_cases():
        for number, run in enumerate(case.runs):
            name = case.name if len(case.runs) == 1 else f"{case.name}/{number + 1}"
            checks.run(f"{name} live slots", check_live, run)
            if name in EXPECTED_STOPS:
                checks.run(f"{name} stop", check_stop, name, run)
                if name == "err_live":
                    checks.run(f"{name} overflow point", check_overflow_point, run)
                continue
            if run.result.code:
                checks.run(f"{name} stop", lambda: f"unexpected code {run.result.code}")
                continue
            checks.run(f"{name} limits", check_limits, run)
            checks.run(f"{name} accuracy", check_accuracy, run)
            checks.run(f"{name} round trip", check_round_trip, run)
            checks.run(f"{name} order", check_order, run)
        if len(case.runs) > 1:
            checks.run(f"{case.name} sequence", check_sequence, case)
        checks.run(f"{case.name} files", check_files, case)

    print(f"{time.time() - begin:.1f} s")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
