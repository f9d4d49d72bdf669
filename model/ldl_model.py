"""Job model of the LDL engine"""

from dataclasses import dataclass, field

from ldl_fp import NZERO, ONE, PZERO, fma, neg
from ldl_recip import recip

SLOTS = 85
STAGE_BEATS = 256
MAX_BLOCKS = 12
MAX_COLS = 256

NONE = 0
PIVOT_ZERO = 1
PIVOT_NONFINITE = 2
PIVOT_HUGE = 3
STRUCT = 4
LIVE_OVERFLOW = 5
STAGE_OVERFLOW = 6
ABORTED = 7

CODE_NAMES = {
    NONE: "NONE",
    PIVOT_ZERO: "PIVOT_ZERO",
    PIVOT_NONFINITE: "PIVOT_NONFINITE",
    PIVOT_HUGE: "PIVOT_HUGE",
    STRUCT: "STRUCT",
    LIVE_OVERFLOW: "LIVE_OVERFLOW",
    STAGE_OVERFLOW: "STAGE_OVERFLOW",
    ABORTED: "ABORTED",
}

START_CODE = 0x5354
COLUMN_CODE = 0xC0
BLOCK_CODE = 0xB0
EGRESS_CODE = 0xE0
STATUS_CODE = 0x5E


@dataclass
class Column:
    """One supernode: rows is a list of (block row, size), blocks[b][r][s] belongs to rows[b]."""

    width: int
    rows: list
    diagonal: list
    blocks: list


@dataclass
class Job:
    columns: list

    def sizes(self):
        return [column.width for column in self.columns]

    def check(self):
        """Raise ValueError unless the job is one that a host may send."""
        count = len(self.columns)
        if not 1 <= count <= MAX_COLS:
            raise ValueError(f"{count} columns")
        widths = self.sizes()
        for k, column in enumerate(self.columns):
            if column.width not in (3, 6):
                raise ValueError(f"column {k}: width {column.width}")
            if len(column.rows) > MAX_BLOCKS:
                raise ValueError(f"column {k}: {len(column.rows)} blocks")
            previous = k
            for row, size in column.rows:
                if row <= previous or row >= count:
                    raise ValueError(f"column {k}: row {row} out of order or range")
                if size != widths[row]:
                    raise ValueError(f"column {k}: row {row} size {size}, width {widths[row]}")
                previous = row
            if len(column.blocks) != len(column.rows):
                raise ValueError(f"column {k}: block count")
            if packet_length(column) > STAGE_BEATS:
                raise ValueError(f"column {k}: {packet_length(column)} staged beats")


@dataclass
class Result:
    beats: list
    code: int = NONE
    column: int = 0
    updates: int = 0
    pair_updates: int = 0
    sent: int = 0
    factors: list = field(default_factory=list)


class StreamError(ValueError):
    """The stream ends before the engine could finish or stop."""


# Beat fields

def start_beat(tag):
    return (1, (START_CODE << 48) | ((tag & 0xFF) << 40))


def column_header(width, count, index):
    return (COLUMN_CODE << 56) | (width << 48) | (count << 40) | index


def block_header(rows, cols, row):
    return (BLOCK_CODE << 56) | (rows << 48) | (cols << 40) | row


def egress_header(tag, blocks, length, index):
    return (EGRESS_CODE << 56) | (tag << 48) | (blocks << 40) | (length << 16) | index


def status_beat(tag, code, index):
    return (1, (STATUS_CODE << 56) | (tag << 48) | (code << 40) | index)


def value_beats(values, rows, cols):
    beats = []
    for s in range(cols):
        for r in range(0, rows, 2):
            low = values[r][s]
            high = values[r + 1][s] if r + 1 < rows else PZERO
            beats.append((high << 32) | low)
    return beats


def structure_beats(rows):
    words = [(size << 24) | row for row, size in rows]
    if len(words) % 2:
        words.append(0)
    return [(words[i + 1] << 32) | words[i] for i in range(0, len(words), 2)]


def block_beats(rows, cols):
    return 1 + cols * ((rows + 1) // 2)


def packet_length(column):
    length = 1 + (len(column.rows) + 1) // 2 + block_beats(column.width, column.width)
    for _, size in column.rows:
        length += block_beats(size, column.width)
    return length


# Ingress

def encode_packet(column, index):
    data = [column_header(column.width, len(column.rows), index)]
    data += structure_beats(column.rows)
    data.append(block_header(column.width, column.width, index))
    data += value_beats(column.diagonal, column.width, column.width)
    for (row, size), block in zip(column.rows, column.blocks):
        data.append(block_header(size, column.width, row))
        data += value_beats(block, size, column.width)
    return [(0, word) for word in data[:-1]] + [(1, data[-1])]


def encode_ingress(job, tag):
    beats = [start_beat(tag)]
    for index, column in enumerate(job.columns):
        beats += encode_packet(column, index)
    return beats


def is_start(data, tag):
    return (data >> 48) == START_CODE and ((data >> 40) & 0xFF) == tag


def boundaries(beats):
    """Yield for every beat whether it stands at a packet boundary, the first beat after both resets included."""
    boundary = True
    for tlast, data in beats:
        yield boundary
        boundary = bool(tlast) or (boundary and (data >> 48) == START_CODE)


def find_start(beats, tag, place=0):
    """Return the position of the start beat that a search from place takes."""
    for position, boundary in enumerate(boundaries(beats)):
        if position >= place and boundary and is_start(beats[position][1], tag):
            return position
    raise StreamError(f"no start beat with tag {tag:#04x} at a packet boundary after beat {place}")


def read_packets(beats, tag, cols, place=0):
    """Yield the first cols packets after the start beat that a search from place takes, with a flag that is False for an unterminated tail.

    The beats are the stream from both resets on, because every one of them moves the packet boundary."""
    position = find_start(beats, tag, place) + 1

    for _ in range(cols):
        packet = []
        while position < len(beats):
            tlast, data = beats[position]
            position += 1
            packet.append(data)
            if tlast:
                break
        else:
            yield packet, False
            return
        yield packet, True


def read_values(data, start, rows, cols):
    values = [[PZERO] * cols for _ in range(rows)]
    position = start
    for s in range(cols):
        for r in range(0, rows, 2):
            word = data[position]
            position += 1
            values[r][s] = word & 0xFFFFFFFF
            if r + 1 < rows:
                values[r + 1][s] = word >> 32
    return values


def parse_packet(data, index, cols):
    """Return (Column, NONE, blocks) for a well-formed packet at position index, else (None, STRUCT, blocks).

    blocks counts the block headers, diagonal first, that match before the first fault."""
    fail = (None, STRUCT, 0)

    # Check the column header
    header = data[0]
    width = (header >> 48) & 0xFF
    count = (header >> 40) & 0xFF
    if header >> 56 != COLUMN_CODE or width not in (3, 6) or count > MAX_BLOCKS or header & 0xFF != index:
        return fail

    # Check the structure words
    words_end = 1 + (count + 1) // 2
    if len(data) < words_end:
        return fail
    rows = []
    previous = index
    for t in range(count):
        word = (data[1 + t // 2] >> (32 * (t % 2))) & 0xFFFFFFFF
        size = word >> 24
        row = word & 0xFF
        if size not in (3, 6) or row <= previous or row >= cols:
            return fail
        rows.append((row, size))
        previous = row

    # Require tlast where the structure puts the last beat
    if len(data) != packet_length(Column(width, rows, None, None)):
        return fail

    # Check every block header and take its values
    position = words_end
    blocks = []
    for row, size in [(index, width)] + rows:
        word = data[position]
        fields = (word >> 56, (word >> 48) & 0xFF, (word >> 40) & 0xFF, word & 0xFF)
        if fields != (BLOCK_CODE, size, width, row):
            return None, STRUCT, len(blocks)
        blocks.append(read_values(data, position + 1, size, width))
        position += block_beats(size, width)
    return Column(width, rows, blocks[0], blocks[1:]), NONE, len(blocks)


def decode_ingress(beats, tag, cols):
    """Inverse of encode_ingress for a well-formed stream."""
    columns = []
    for index, (packet, terminated) in enumerate(read_packets(beats, tag, cols)):
        column, code, _ = parse_packet(packet, index, cols) if terminated else (None, STRUCT, 0)
        if code:
            raise ValueError(f"packet {index} is not well formed")
        columns.append(column)
    if len(columns) != cols:
        raise StreamError("stream ends early")
    return Job(columns)


# Arithmetic steps

def pivot_check(d):
    field_value = (d >> 23) & 0xFF
    if field_value == 0:
        return PIVOT_ZERO
    if field_value == 0xFF:
        return PIVOT_NONFINITE
    if field_value >= 253:
        return PIVOT_HUGE
    return NONE


def initialize(values, target, rows, cols):
    if target is None:
        return [[fma(values[r][s], ONE, NZERO) for s in range(cols)] for r in range(rows)]
    return [[fma(values[r][s], ONE, target[r][s]) for s in range(cols)] for r in range(rows)]


def pivot(v, width):
    """Factor the lower triangle of v in place; return (code, L, D, RD)."""
    lower = [[PZERO] * width for _ in range(width)]
    diagonal = [PZERO] * width
    inverse = [PZERO] * width
    for c in range(width):
        d = v[c][c]
        code = pivot_check(d)
        if code:
            return code, lower, diagonal, inverse
        rd = recip(d)
        diagonal[c] = d
        inverse[c] = rd
        for r in range(c + 1, width):
            lower[r][c] = fma(v[r][c], rd, NZERO)
        for s in range(c + 1, width):
            ls = lower[s][c]
            for r in range(s, width):
                v[r][s] = fma(neg(v[r][c]), ls, v[r][s])
    return NONE, lower, diagonal, inverse


def solve(v, rows, width, lower, inverse):
    """Return (U, L) of an off-diagonal block from its initialized values v."""
    upper = [[PZERO] * width for _ in range(rows)]
    result = [[PZERO] * width for _ in range(rows)]
    for c in range(width):
        for r in range(rows):
            u = v[r][c]
            upper[r][c] = u
            result[r][c] = fma(u, inverse[c], NZERO)
            nu = neg(u)
            for s in range(c + 1, width):
                v[r][s] = fma(nu, lower[s][c], v[r][s])
    return upper, result


def update(target, upper, lower, rows, cols, width):
    for r in range(rows):
        ur = [neg(x) for x in upper[r]]
        trow = target[r]
        for s in range(cols):
            ls = lower[s]
            t = trow[s]
            for m in range(width):
                t = fma(ur[m], ls[m], t)
            trow[s] = t


def take_target(targets, key, rows, cols):
    target = targets.pop(key, None)
    if target is not None and (len(target), len(target[0])) != (rows, cols):
        raise ValueError(f"target {key} is {len(target)}x{len(target[0])}, its block {rows}x{cols}")
    return target


def diagonal_out(lower, diagonal, width):
    out = [[PZERO] * width for _ in range(width)]
    for s in range(width):
        out[s][s] = diagonal[s]
        for r in range(s + 1, width):
            out[r][s] = lower[r][s]
    return out


def egress_packet(tag, index, column_width, rows, diagonal_block, lower_blocks):
    blocks = [(index, column_width, diagonal_block)]
    blocks += [(row, size, block) for (row, size), block in zip(rows, lower_blocks)]
    data = []
    for row, size, block in blocks:
        data.append(block_header(size, column_width, row))
        data += value_beats(block, size, column_width)
    beats = [(0, egress_header(tag, len(blocks), len(data), index))]
    beats += [(0, word) for word in data]
    beats.append(status_beat(tag, NONE, index))
    return beats


# Job run

def run_stream(beats, tag, cols, place=0):
    """Compute the egress of one job from the ingress beats, its search beginning at beat place."""
    if not 1 <= cols <= MAX_COLS:
        raise ValueError(f"JOB_COLS {cols}")
    result = Result([])
    targets = {}
    packets = []

    def stop(code, index, include_current):
        result.code = code
        result.column = index
        result.sent = index + 1 if include_current else index
        for packet in packets[: result.sent]:
            result.beats += packet
        result.beats.append(status_beat(tag, code, index))
        return result

    # The slots of earlier columns count as free, because the engine stalls until their egress frees them
    for k, (data, terminated) in enumerate(read_packets(beats, tag, cols, place)):
        held = 0

        # Stage and copy
        if len(data) > STAGE_BEATS:
            return stop(STAGE_OVERFLOW, k, False)
        if not terminated:
            raise StreamError(f"stream ends inside packet {k}")
        column, code, headers = parse_packet(data, k, cols)

        # Take the diagonal slot and the U slots, each after its block header
        for _ in range(headers):
            if held + len(targets) >= SLOTS:
                return stop(LIVE_OVERFLOW, k, False)
            held += 1
        if code:
            return stop(code, k, False)
        width = column.width
        count = len(column.rows)

        # Initialize and factor the diagonal
        v = initialize(column.diagonal, take_target(targets, (k, k), width, width), width, width)
        code, lower, diagonal, inverse = pivot(v, width)
        if code:
            return stop(code, k, False)

        # Initialize and solve the blocks below, each L slot taken over from its target or new
        uppers = []
        lowers = []
        for (row, size), block in zip(column.rows, column.blocks):
            target = take_target(targets, (row, k), size, width)
            if target is None and held + len(targets) >= SLOTS:
                return stop(LIVE_OVERFLOW, k, False)
            held += 1
            v = initialize(block, target, size, width)
            upper, result_block = solve(v, size, width, lower, inverse)
            uppers.append(upper)
            lowers.append(result_block)

        # Stop on a target that struct(k) does not list
        if any(key[1] == k for key in targets):
            return stop(STRUCT, k, False)
        diagonal_block = diagonal_out(lower, diagonal, width)
        packets.append(egress_packet(tag, k, width, column.rows, diagonal_block, lowers))
        result.factors.append((column.rows, diagonal_block, lowers))

        # Update the targets, k outer and i inner
        for a, (row_k, size_k) in enumerate(column.rows):
            for b in range(a, count):
                row_i, size_i = column.rows[b]
                key = (row_i, row_k)
                if key not in targets:
                    if held + len(targets) >= SLOTS:
                        return stop(LIVE_OVERFLOW, k, True)
                    targets[key] = [[PZERO] * size_k for _ in range(size_i)]
                update(targets[key], uppers[b], lowers[a], size_i, size_k, width)
                result.pair_updates += 1
                if size_i == size_k == width == 6:
                    result.updates += 1

    if len(packets) != cols:
        raise StreamError("stream ends early")
    result.sent = cols
    for packet in packets:
        result.beats += packet
    return result


def run(job, tag):
    return run_stream(encode_ingress(job, tag), tag, len(job.columns))


# Host limits

def live_slots(job):
    """Peak slot count: current supernode's 2n+1, live targets, and the previous supernode's diagonal and L slots."""
    targets = set()
    peak = 0
    previous = 0
    for k, column in enumerate(job.columns):
        held = 2 * len(column.rows) + 1
        peak = max(peak, previous + held + len(targets))
        targets = {key for key in targets if key[1] != k}
        rows = [row for row, _ in column.rows]
        for a, row_k in enumerate(rows):
            for row_i in rows[a:]:
                targets.add((row_i, row_k))
        peak = max(peak, previous + held + len(targets))
        previous = len(column.rows) + 1
    return peak


def staged_beats(job):
    return max(packet_length(column) for column in job.columns)


# Egress decoding

@dataclass
class Packet:
    tag: int
    column: int
    blocks: list
    code: int
    length: int


def decode_egress(beats):
    """Split egress beats into complete packets and a final stop status, if any.

    Returns (packets, stop) where stop is None or (tag, code, column)."""
    packets = []
    position = 0
    while position < len(beats):
        tlast, word = beats[position]
        if word >> 56 == STATUS_CODE:
            if position != len(beats) - 1 or not tlast:
                raise ValueError(f"status beat at {position} is not the last beat")
            return packets, ((word >> 48) & 0xFF, (word >> 40) & 0xFF, word & 0xFF)
        if word >> 56 != EGRESS_CODE or tlast:
            raise ValueError(f"beat {position} is not a packet header")
        tag = (word >> 48) & 0xFF
        count = (word >> 40) & 0xFF
        length = (word >> 16) & 0xFFFF
        index = word & 0xFF
        body = [data for _, data in beats[position + 1: position + 1 + length]]
        if any(t for t, _ in beats[position + 1: position + 1 + length]) or len(body) != length:
            raise ValueError(f"packet at {position} is cut or has tlast inside")
        blocks = []
        cursor = 0
        for _ in range(count):
            header = body[cursor]
            if header >> 56 != BLOCK_CODE:
                raise ValueError(f"packet at {position}: bad block header")
            rows = (header >> 48) & 0xFF
            cols = (header >> 40) & 0xFF
            blocks.append((header & 0xFF, read_values(body, cursor + 1, rows, cols)))
            cursor += block_beats(rows, cols)
        if cursor != length:
            raise ValueError(f"packet at {position}: length {length}, blocks take {cursor}")
        position += 1 + length
        tlast, word = beats[position] if position < len(beats) else (0, 0)
        if not tlast or word >> 56 != STATUS_CODE:
            raise ValueError(f"packet at {position}: no status beat")
        packets.append(Packet(tag, index, blocks, (word >> 40) & 0xFF, length))
        position += 1
    return packets, None
