# Kuching-DRE reference model

from dataclasses import dataclass, field

NSTATES = 20
NCLASSES = 16
RMAX = 32
MATCH_POSITIONS = 256
LANES = 8
CHUNK_BEATS = 4
CHUNK_SLOTS = CHUNK_BEATS * LANES
FULL_KEEP = 0xFF


def state_width(nstates):
    return max(1, (nstates - 1).bit_length())


@dataclass
class Tables:
    classes: list
    trans: list
    nstates: int = NSTATES

    @classmethod
    def blank(cls, nstates=NSTATES):
        classes = [0] * 256
        trans = [[(0, 0, 0)] * NCLASSES for _ in range(nstates)]
        return cls(classes, trans, nstates)

    def check(self):
        assert len(self.classes) == 256
        assert all(0 <= c < NCLASSES for c in self.classes)
        assert len(self.trans) == self.nstates
        for row in self.trans:
            assert len(row) == NCLASSES
            for next_state, start, end in row:
                assert 0 <= next_state < self.nstates
                assert start in (0, 1) and end in (0, 1)

    def step(self, state, byte):
        return self.trans[state][self.classes[byte]]


@dataclass
class Row:
    data_in: bytes
    data_out: bytes
    matches: list
    dropped: int


@dataclass
class EngineResult:
    beats: list = field(default_factory=list)
    dropped: int = 0
    rows: list = field(default_factory=list)
    marks: list = field(default_factory=list)

    @property
    def matches(self):
        return [span for row in self.rows for span in row.matches]


# Register encoding

def trans_byte(entry):
    next_state, start, end = entry
    return next_state | start << 5 | end << 6


def class_words(tables):
    words = []
    for n in range(32):
        word = 0
        for i in range(8):
            word |= tables.classes[8 * n + i] << 4 * i
        words.append(word)
    return words


def trans_words(tables):
    words = []
    for s in range(tables.nstates):
        for m in range(4):
            word = 0
            for i in range(4):
                word |= trans_byte(tables.trans[s][4 * m + i]) << 8 * i
            words.append((4 * s + m, word))
    return words


def r_words(replacement):
    padded = bytes(replacement).ljust(RMAX, b"\0")
    return [int.from_bytes(padded[4 * n:4 * n + 4], "little") for n in range(8)]


def register_writes(tables, replacement, rlen):
    assert 0 <= rlen <= RMAX and len(replacement) <= RMAX
    writes = [(0x0100 + n, word) for n, word in enumerate(class_words(tables))]
    writes += [(0x0200 + offset, word) for offset, word in trans_words(tables)]
    writes += [(0x0008 + n, word) for n, word in enumerate(r_words(replacement))]
    writes.append((0x0005, rlen))
    return writes


def tile_table_writes(tables):
    writes = [(n, word) for n, word in enumerate(class_words(tables))]
    writes += [(0x20 + offset, word) for offset, word in trans_words(tables)]
    return writes


def decode_register_writes(writes, nstates=NSTATES):
    tables = Tables.blank(nstates)
    r_regs = [0] * 8
    rlen = 0
    for addr, data in writes:
        if 0x0100 <= addr < 0x0120:
            for i in range(8):
                tables.classes[8 * (addr - 0x0100) + i] = data >> 4 * i & 0xF
        elif 0x0200 <= addr < 0x0200 + 4 * nstates:
            s, m = divmod(addr - 0x0200, 4)
            row = list(tables.trans[s])
            for i in range(4):
                value = data >> 8 * i & 0xFF
                row[4 * m + i] = (value & 0x1F, value >> 5 & 1, value >> 6 & 1)
            tables.trans[s] = row
        elif 0x0008 <= addr < 0x0010:
            r_regs[addr - 0x0008] = data
        elif addr == 0x0005:
            rlen = data & 0x3F
        else:
            raise ValueError(f"unexpected register write at 0x{addr:04X}")
    replacement = b"".join(word.to_bytes(4, "little") for word in r_regs)
    return tables, replacement, rlen


# Stream packing

def pack_row(data):
    if not data:
        return [(0, 0, 1)]
    beats = []
    for offset in range(0, len(data), LANES):
        piece = data[offset:offset + LANES]
        last = int(offset + LANES >= len(data))
        beats.append((int.from_bytes(piece, "little"), (1 << len(piece)) - 1, last))
    return beats


def beat_bytes(data, keep):
    return bytes(data >> 8 * lane & 0xFF for lane in range(LANES) if keep >> lane & 1)


def split_rows(beats):
    rows = []
    current = bytearray()
    for data, keep, last in beats:
        current += beat_bytes(data, keep)
        if last:
            rows.append(bytes(current))
            current = bytearray()
    return rows


# Engine

def run_engine(tables, replacement, rlen, beats, trace=False):
    """Run the beats through the engine; an unterminated last row gives no output."""
    r_bytes = bytes(replacement[:rlen])
    result = EngineResult()
    position = 0
    state = 0
    row_in = bytearray()
    row_out = bytearray()
    pending = bytearray()
    cand_start = None
    row_matches = []
    row_dropped = 0

    for data, keep, last in beats:
        if keep == 0 and not last:
            continue

        for lane in range(LANES):
            if not keep >> lane & 1:
                continue
            byte = data >> 8 * lane & 0xFF
            here = position + lane
            state, start, end = tables.step(state, byte)
            row_in.append(byte)
            if trace:
                result.marks.append((here, byte, start, end))

            # rule 1, longest match
            if cand_start is not None and here - cand_start >= MATCH_POSITIONS:
                row_out += pending
                pending.clear()
                cand_start = None
                row_dropped += 1

            # rule 2, latest start wins
            if start:
                row_out += pending
                pending.clear()
                cand_start = here

            if cand_start is None:
                row_out.append(byte)
            else:
                pending.append(byte)

            # rule 3, close as a match
            if end and cand_start is not None:
                row_out += r_bytes
                row_matches.append((cand_start, here))
                pending.clear()
                cand_start = None

        position += LANES

        if last:
            row_out += pending
            result.rows.append(Row(bytes(row_in), bytes(row_out), row_matches, row_dropped))
            result.beats += pack_row(row_out)
            result.dropped += row_dropped
            state = 0
            cand_start = None
            pending = bytearray()
            row_in = bytearray()
            row_out = bytearray()
            row_matches = []
            row_dropped = 0

    return result


# Tile

@dataclass
class ChunkBeat:
    data: int
    keep: int = FULL_KEEP
    row_start: int = 0
    row_end: int = 0


@dataclass
class Slot:
    byte: int
    keep: int
    start: int
    end: int
    row_end: int


def run_tracker(tables, chunk, initial):
    """Return the final state and the per-slot (start, end) marks of one tracker."""
    state = initial
    marks = []
    for beat in chunk:
        if beat is not None and beat.row_start:
            state = 0
        for lane in range(LANES):
            if beat is None or not beat.keep >> lane & 1:
                marks.append((0, 0))
                continue
            state, start, end = tables.step(state, beat.data >> 8 * lane & 0xFF)
            marks.append((start, end))
    return state, marks


def run_tile(tables, chunk, ts_state):
    """Model one window of a tile: chunk is 4 ChunkBeat entries, None for an empty beat."""
    assert len(chunk) == CHUNK_BEATS
    assert 0 <= ts_state < tables.nstates
    map_vector = []
    true_marks = None
    for tracker in range(tables.nstates):
        final, marks = run_tracker(tables, chunk, tracker)
        map_vector.append(final)
        if tracker == ts_state:
            true_marks = marks

    slots = []
    for c in range(CHUNK_SLOTS):
        beat = chunk[c // LANES]
        lane = c % LANES
        kept = int(beat is not None and bool(beat.keep >> lane & 1))
        byte = beat.data >> 8 * lane & 0xFF if kept else 0
        row_end = int(beat is not None and bool(beat.row_end) and lane == LANES - 1)
        start, end = true_marks[c]
        slots.append(Slot(byte, kept, start, end, row_end))
    return map_vector, slots


def pack_map(map_vector, nstates=NSTATES):
    width = state_width(nstates)
    value = 0
    for i, final in enumerate(map_vector):
        value |= final << width * i
    return value


def slot_word(slot):
    return slot.byte | slot.keep << 8 | slot.start << 9 | slot.end << 10 | slot.row_end << 11
