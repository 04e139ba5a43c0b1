# Kuching-DRE model checks

import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dre_model as dm


def cat_tables():
    tables = dm.Tables.blank()
    for ch, c in (("c", 1), ("a", 2), ("t", 3)):
        tables.classes[ord(ch)] = c
    for s in range(3):
        tables.trans[s][1] = (1, 1, 0)
    tables.trans[1][2] = (2, 0, 0)
    tables.trans[2][3] = (0, 0, 1)
    return tables


def bracket_tables():
    tables = dm.Tables.blank()
    tables.classes[ord("<")] = 1
    tables.classes[ord(">")] = 2
    tables.classes[ord("x")] = 3
    tables.trans[0][1] = (0, 1, 0)
    tables.trans[0][2] = (0, 0, 1)
    tables.trans[0][3] = (0, 1, 1)
    return tables


def run(tables, replacement, beats):
    return dm.run_engine(tables, replacement, len(replacement), beats)


def test_cat_gives_kitten():
    result = run(cat_tables(), b"kitten", [(0x2E7461632061, 0x3F, 1)])
    assert result.beats == [(0x6E657474696B2061, 0xFF, 0), (0x2E, 0x01, 1)]
    assert result.rows[0].matches == [(2, 4)]
    assert result.dropped == 0


def test_empty_row():
    result = run(cat_tables(), b"kitten", [(0x1234, 0x00, 1)])
    assert result.beats == [(0, 0, 1)]
    assert result.rows[0].data_out == b""


def test_null_beats_are_discarded():
    beats = [(0xFFFF, 0, 0), (0x6163, 0x03, 0), (0xAAAA, 0, 0), (0x74, 0x01, 1)]
    result = run(cat_tables(), b"kitten", beats)
    assert result.rows[0].data_out == b"kitten"
    assert result.rows[0].matches == [(0, 8)]


def test_one_byte_match_with_r_of_32():
    replacement = bytes(range(0x41, 0x61))
    result = run(bracket_tables(), replacement, [(0x627861, 0x07, 1)])
    assert len(result.beats) == 5
    assert result.beats[0] == (0x4746454443424161, 0xFF, 0)
    assert result.beats[4] == (0x6260, 0x03, 1)
    assert result.rows[0].data_out == b"a" + replacement + b"b"


def test_candidate_dropped_at_row_end():
    beats = dm.pack_row(b"a ca") + dm.pack_row(b"t")
    result = run(cat_tables(), b"kitten", beats)
    assert [row.data_out for row in result.rows] == [b"a ca", b"t"]
    assert result.dropped == 0


def test_latest_start_wins():
    result = run(bracket_tables(), b"X", dm.pack_row(b"<a<b>c"))
    assert result.rows[0].data_out == b"<aXc"
    assert result.dropped == 0


def span_row(span):
    return b"<" + b"-" * (span - 1) + b">"


def test_span_255_is_matched():
    result = run(bracket_tables(), b"R", dm.pack_row(span_row(255)))
    assert result.rows[0].data_out == b"R"
    assert result.dropped == 0


def test_span_256_is_dropped():
    row = span_row(256)
    result = run(bracket_tables(), b"R", dm.pack_row(row))
    assert result.rows[0].data_out == row
    assert result.dropped == 1


def test_span_257_is_dropped_once():
    row = span_row(257)
    result = run(bracket_tables(), b"R", dm.pack_row(row))
    assert result.rows[0].data_out == row
    assert result.dropped == 1


def test_positions_count_unkept_lanes():
    # '<' in lane 7 of beat 0 and '>' in lane 6 of beat 32: 255 positions apart with holes between
    beats = [(ord("<") << 56, 0x80, 0)]
    beats += [(0x2D, 0x01, 0)] * 31
    beats.append((ord(">") << 48, 0x40, 1))
    result = run(bracket_tables(), b"R", beats)
    assert result.rows[0].data_out == b"R"
    beats[-1] = (ord(">") << 56, 0x80, 1)
    result = run(bracket_tables(), b"R", beats)
    assert result.rows[0].data_out == b"<" + b"-" * 31 + b">"
    assert result.dropped == 1


def test_register_format():
    tables = dm.Tables.blank()
    tables.classes[0x41] = 0xA
    tables.trans[3][6] = (5, 1, 1)
    writes = dict(dm.register_writes(tables, b"ABCDE", 5))
    assert writes[0x0108] == 0xA0
    assert writes[0x0200 + 4 * 3 + 1] == 0x650000
    assert writes[0x0008] == 0x44434241
    assert writes[0x0009] == 0x45
    assert writes[0x0005] == 5
    decoded, replacement, rlen = dm.decode_register_writes(writes.items())
    assert decoded.classes == tables.classes and decoded.trans == tables.trans
    assert replacement[:rlen] == b"ABCDE"


def test_tile_row_start_on_a_hole():
    chunk = [dm.ChunkBeat(ord("c") << 56, 0x80), dm.ChunkBeat(ord("a") << 8, 0x02, row_start=1), None, None]
    map_vector, slots = dm.run_tile(cat_tables(), chunk, 1)
    assert map_vector == [0] * dm.NSTATES
    assert (slots[7].keep, slots[7].start, slots[7].end) == (1, 1, 0)
    assert (slots[8].keep, slots[9].keep) == (0, 1)
    chunk[1].row_start = 0
    map_vector, _ = dm.run_tile(cat_tables(), chunk, 1)
    assert map_vector == [2, 2, 2] + [0] * (dm.NSTATES - 3)


def test_tile_trackers_and_marks():
    chunk = [dm.ChunkBeat(0x61, 0x01), None, None, dm.ChunkBeat(0x74 << 56, 0x80, row_end=1)]
    map_vector, slots = dm.run_tile(cat_tables(), chunk, 1)
    assert map_vector[:3] == [0, 0, 0]
    assert dm.pack_map([0, 2, 0] + [0] * (dm.NSTATES - 3)) == 2 << dm.state_width(dm.NSTATES)
    assert [(s.byte, s.keep) for s in slots if s.keep] == [(0x61, 1), (0x74, 1)]
    assert (slots[31].start, slots[31].end, slots[31].row_end) == (0, 1, 1)
    assert sum(s.row_end for s in slots) == 1
    chunk[3] = None
    map_vector, _ = dm.run_tile(cat_tables(), chunk, 1)
    assert map_vector[:3] == [0, 2, 0]


def test_tiles_chained_agree_with_engine():
    rng = random.Random(7)
    tables = dm.Tables.blank()
    tables.classes = [rng.randrange(dm.NCLASSES) for _ in range(256)]
    tables.trans = [[(rng.randrange(dm.NSTATES), int(rng.random() < 0.2), int(rng.random() < 0.2))
                     for _ in range(dm.NCLASSES)] for _ in range(dm.NSTATES)]
    beats = []
    for _ in range(60):
        for _ in range(rng.randint(0, 12)):
            beats.append((rng.getrandbits(64), rng.choice((0, 0xFF, rng.getrandbits(8))), 0))
        beats.append((rng.getrandbits(64), rng.getrandbits(8), 1))
    engine = dm.run_engine(tables, b"", 0, beats, trace=True)

    # cut the stream into chunks as the top does
    chunk_beats = []
    row_start = 1
    for data, keep, last in beats:
        if keep == 0 and not last:
            continue
        chunk_beats.append(dm.ChunkBeat(data, keep, row_start, last))
        row_start = last
    while len(chunk_beats) % dm.CHUNK_BEATS:
        chunk_beats.append(None)

    state = 0
    tile_marks = []
    for n in range(0, len(chunk_beats), dm.CHUNK_BEATS):
        map_vector, slots = dm.run_tile(tables, chunk_beats[n:n + dm.CHUNK_BEATS], state)
        tile_marks += [(s.byte, s.start, s.end) for s in slots if s.keep]
        state = map_vector[state]
    assert tile_marks == [(byte, start, end) for _, byte, start, end in engine.marks]
    assert sum(start for _, start, _ in tile_marks) > 50


def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    assert tests, "no tests found"
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}", flush=True)
        except AssertionError as error:
            failed += 1
            frame = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL {name} line {frame.lineno}: {frame.line} {error}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} passed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
