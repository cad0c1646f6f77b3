# ==========================================================================
# test_model.py: reference model against hand-worked examples
# ==========================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import cce_model as cce  # noqa: E402
from model import make_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"


def constant_pixel(color, pointer_map=0):
    return ([color, color ^ 0x80808080, color ^ 0x40404040, color ^ 0x20202020], pointer_map)


def fields_to_int(fields):
    value = 0
    position = 0
    for field, width in fields:
        assert field < (1 << width)
        value |= field << position
        position += width
    return value, position


# ==========================================================================
# Pattern index and renumbering
# ==========================================================================

# Pattern index table of the specification, typed in as index: (s0..s3, n)
PATTERN_TABLE = {
    0: ("0000", 1),  5: ("0100", 2), 10: ("0112", 3),
    1: ("0001", 2),  6: ("0101", 2), 11: ("0120", 3),
    2: ("0010", 2),  7: ("0102", 3), 12: ("0121", 3),
    3: ("0011", 2),  8: ("0110", 2), 13: ("0122", 3),
    4: ("0012", 3),  9: ("0111", 2), 14: ("0123", 4),
}


def test_pattern_table():
    assert len(cce.PATTERNS) == 15
    for index, (pointers, count) in PATTERN_TABLE.items():
        assert cce.PATTERNS[index] == tuple(int(d) for d in pointers)
        assert cce.PATTERN_COUNTS[index] == count


def test_renumbering_first_appearance():
    colors = [0xA0A0A0A0, 0xB1B1B1B1, 0xC2C2C2C2, 0xD3D3D3D3]
    pointer_map = 2 | (2 << 2) | (0 << 4) | (3 << 6)
    pixel = cce.renumber(colors, pointer_map)
    assert pixel.pointers == (0, 0, 1, 2)
    assert pixel.pattern == 4
    assert pixel.count == 3
    assert pixel.fragments == (0xC2C2C2C2, 0xA0A0A0A0, 0xD3D3D3D3)


def test_every_map_gives_a_legal_pattern():
    for pointer_map in range(256):
        pixel = cce.renumber([0, 1, 2, 3], pointer_map)
        distinct = len({(pointer_map >> (2 * s)) & 3 for s in range(4)})
        assert pixel.count == distinct
        assert cce.PATTERN_COUNTS[pixel.pattern] == distinct


# ==========================================================================
# Buffer rows and raw words
# ==========================================================================

def test_raw_word_and_map_row():
    colors = [0x0A0A0A0A, 0x0B0B0B0B, 0x0C0C0C0C, 0x0D0D0D0D]
    pixel0 = cce.renumber(colors, 3 | (1 << 2) | (3 << 4) | (0 << 6))
    pixel1 = cce.renumber([0x01020304, 0, 0, 0], 0)
    assert pixel0.pattern == 7

    low = 0x0A0A0A0A_0D0D0D0D_0B0B0B0B_0D0D0D0D
    high = 0x01020304_01020304_01020304_01020304
    assert cce.raw_word(pixel0, pixel1) == low | (high << 128)

    assert cce.map_row(pixel0, pixel1) == 0x80117
    assert cce.color_row(pixel0, pixel1) == 0x0A0A0A0A_0B0B0B0B_0D0D0D0D | (0x01020304 << 128)


# ==========================================================================
# Code tables, adaptation and escapes
# ==========================================================================

@pytest.mark.parametrize("state, length, expected", [
    (0, 0, 4), (11, 0, 15), (13, 0, 15), (15, 0, 15),
    (0, 1, 0), (5, 1, 4), (5, 3, 4), (1, 2, 0),
    (5, 4, 5), (5, 6, 5), (0, 5, 0),
    (5, 7, 6), (14, 12, 15), (15, 9, 15),
])
def test_next_state_table(state, length, expected):
    assert cce.next_state(state, length) == expected


def test_next_state_refuses_long_codes():
    with pytest.raises(ValueError):
        cce.next_state(0, 13)


@pytest.mark.parametrize("row, state, entry", [
    (0, 0, 0x1001),
    (0, 11, 0xC911),
    (13, 2, 0x0000),
    (21, 10, 0x2001),
    (40, 7, 0x4009),
    (57, 15, 0x3005),
    (62, 1, 0x6025),
])
def test_default_table_entries(row, state, entry):
    table = cce.default_code_table()
    assert (table[row] >> (16 * state)) & 0xFFFF == entry


def test_default_table_pattern_15_rows_are_zero():
    table = cce.default_code_table()
    assert [table[row] for row in (15, 31, 47, 63)] == [0, 0, 0, 0]


def test_escape_code():
    settings = cce.TileSettings(esc_prefix=0b101, esc_len=3)
    assert cce.escape_code(8, settings) == (7, 0b1000101)
    assert cce.escape_code(14, cce.RESET_SETTINGS) == (12, 0xEFF)


def test_escape_prefix_takes_low_bits():
    settings = cce.TileSettings(esc_prefix=0xFD, esc_len=3)
    assert cce.escape_code(8, settings) == (7, 0b1000101)


@pytest.mark.parametrize("length", [0, 9])
def test_escape_length_range(length):
    with pytest.raises(ValueError):
        cce.TileSettings(esc_len=length)


def test_table_length_above_12_is_refused():
    table = [0] * 64
    table[0] = cce.pack_entry(13, 0)
    with pytest.raises(ValueError):
        cce.check_table(table)


# ==========================================================================
# Widths and decision
# ==========================================================================

@pytest.mark.parametrize("low, high, width", [
    (10, 10, 0), (0, 1, 1), (3, 5, 2), (100, 227, 7), (100, 228, 8), (0, 255, 8),
])
def test_widths(low, high, width):
    assert cce.range_width(low, high) == width


@pytest.mark.parametrize("total, bits, raw", [
    (454, 32, False),
    (455, 32, True),
    (469, 31, False),
    (470, 31, True),
    (512, 28, False),
    (128, 32, False),
])
def test_decision_bound(total, bits, raw):
    # 48 + 1536 + F x b against 16,128
    assert cce.raw_decision(total, bits) == raw
    assert cce.raw_decision(total, bits, force_raw=True)


# ==========================================================================
# Tiny coded tile
# ==========================================================================

def tiny_table():
    table = [0] * 64
    for state in range(16):
        table[0] |= cce.pack_entry(2, 0b01) << (16 * state)
        table[16] |= cce.pack_entry(7, 0x55) << (16 * state)
    return table


def tiny_tile():
    pixels = [constant_pixel(0x11223344) for _ in range(128)]
    pixels[1] = ([0xFFFFFFFF, 0x00000000, 0x11223344, 0x11223345], 2 | (3 << 2) | (3 << 4) | (2 << 6))
    return pixels


def test_tiny_coded_tile():
    settings = cce.TileSettings(esc_prefix=0b101, esc_len=3)
    result = cce.encode_tile(tiny_tile(), tiny_table(), settings)

    # pixel 1 escapes (row 8 is empty) and lifts the state to 4, pixel 2
    # takes row 16, and the state then falls back to 0 by pixel 8
    assert result.states[:10] == (0, 0, 4, 5, 4, 3, 2, 1, 0, 0)

    header = [(0x44, 8), (0x33, 8), (0x22, 8), (0x11, 8), (1, 4), (0, 4), (0, 4), (0, 4)]
    pair0 = [(0b01, 2), (0b1000101, 7), (0, 1), (0, 1), (1, 1)]
    pair1 = [(0x55, 7), (0b01, 2), (0, 1), (0, 1)]
    pairs = [(0b01, 2), (0b01, 2), (0, 1), (0, 1)] * 62
    expected, length = fields_to_int(header + pair0 + pair1 + pairs)

    assert length == 443
    assert result.coded_bits == 443
    assert not result.raw
    assert result.fragment_total == 129
    assert result.widths == (1, 0, 0, 0)
    assert result.size == 2
    assert result.words[0] & ((1 << 64) - 1) == 0x5915_0001_1122_3344
    assert result.words[0] | (result.words[1] << 256) == expected
    assert [pair.length for pair in result.pairs[:3]] == [12, 11, 6]
    assert cce.allowed_cycles(result) == 64


def test_left_count():
    pixels = [constant_pixel(0x01010101) for _ in range(128)]
    pixels[15] = ([0x01010101, 0x02020202, 0x03030303, 0x04040404], 0b11100100)
    pixels[32] = ([0x01010101, 0x02020202, 0, 0], 0b01000000)
    result = cce.encode_tile(pixels, cce.default_code_table())

    # pixel 16 sits in column 0 and takes row 0, not row 48 (length 7)
    assert set(result.states) == {0}
    assert result.pairs[7].code_lengths == (1, 3)
    assert result.pairs[8].code_lengths == (1, 1)
    assert result.pairs[16].code_lengths == (2, 3)


def test_force_raw_tile():
    settings = cce.TileSettings(force_raw=True)
    result = cce.encode_tile(tiny_tile(), tiny_table(), settings)
    assert result.raw
    assert result.size == 0xC0
    assert result.words[0] == (0x11223344 | (0x11223345 << 32) | (0x11223345 << 64) | (0x11223344 << 96)) << 128 \
        | 0x11223344_11223344_11223344_11223344


# ==========================================================================
# Rate rule
# ==========================================================================

def full_range_tile(counts):
    # pixel 0 holds the lowest and highest colors, so b = 32
    pixels = []
    for i, count in enumerate(counts):
        colors = [0x00000000, 0xFFFFFFFF, 0x12345678, 0x9ABCDEF0] if i == 0 else \
                 [0x10203040 + f for f in range(4)]
        pattern = cce.PATTERNS_OF[count][0]
        pointers = cce.PATTERNS[pattern]
        pixels.append((colors, sum(pointers[s] << (2 * s) for s in range(4))))
    return pixels


def test_allowed_cycles():
    # pairs 0 to 52 hold eight fragments, pair 53 seven and pair 54 five
    counts = [4] * 106 + [4, 3] + [4] + [1] * 19
    assert sum(counts) == 454
    result = cce.encode_tile(full_range_tile(counts), cce.default_code_table())
    assert result.residual_bits == 32
    assert not result.raw
    assert [pair.length > 256 for pair in result.pairs].count(True) == 53

    assert cce.allowed_cycles(result, 8) == 64 + 53
    assert cce.allowed_cycles(result, 7) == 64 + 53 * 2
    assert cce.allowed_cycles(result, 6) == 64 + 53 * 2 + 1
    with pytest.raises(ValueError):
        cce.allowed_cycles(result, 5)


def test_allowed_cycles_of_raw_tile():
    result = cce.encode_tile(full_range_tile([4] * 128), cce.default_code_table())
    assert result.raw
    assert all(pair.length > 256 for pair in result.pairs)
    assert cce.allowed_cycles(result, 6) == 64


# ==========================================================================
# Framing and writeback
# ==========================================================================

def constant_tile_beats(color, base, count=64, last_at=63):
    data = cce.pack_beat(constant_pixel(color), constant_pixel(color))
    return [cce.Beat(k == last_at, base if k == 0 else 0xDEADBEE0 + k, data) for k in range(count)]


def constant_tile_word(color):
    # one-fragment tile of one color: b = 0 and every default code is a single 1
    return color | (((1 << 128) - 1) << 48)


def test_malformed_stream():
    beats = constant_tile_beats(0x01010101, 0x00001000)
    beats += constant_tile_beats(0x02020202, 0x00002000, count=3, last_at=2)
    beats += constant_tile_beats(0x03030303, 0x00003000)
    beats += constant_tile_beats(0x04040404, 0x00004000, count=66, last_at=65)
    beats += constant_tile_beats(0x05050505, 0x00005000)
    beats += constant_tile_beats(0x06060606, 0x00006000, count=1, last_at=0)
    beats += constant_tile_beats(0x07070707, 0xFFFFFFE0)
    beats += constant_tile_beats(0x08080808, 0x00008000, count=63, last_at=62)
    beats += constant_tile_beats(0x09090909, 0x00009000)

    result = cce.run_beats(beats, cce.default_code_table())
    assert result.dropped == 4
    assert result.open_beats == 0
    assert [(w.addr, w.size, w.data) for w in result.words] == [
        (0x00001000, 1, constant_tile_word(0x01010101)),
        (0x00003000, 1, constant_tile_word(0x03030303)),
        (0x00005000, 1, constant_tile_word(0x05050505)),
        (0xFFFFFFE0, 1, constant_tile_word(0x07070707)),
        (0x00009000, 1, constant_tile_word(0x09090909)),
    ]


def test_long_tile_discards_to_its_last_beat():
    beats = constant_tile_beats(0x01010101, 0x1000, count=64, last_at=None)
    beats += constant_tile_beats(0x02020202, 0x2000)
    beats += constant_tile_beats(0x03030303, 0x3000)
    result = cce.run_beats(beats, cce.default_code_table())

    # the good tile's frag_last ends the long tile, so only the third survives
    assert result.dropped == 1
    assert [w.addr for w in result.words] == [0x3000]


def test_open_tile_is_not_written():
    beats = constant_tile_beats(0x01010101, 0x1000, count=10, last_at=None)
    result = cce.run_beats(beats, cce.default_code_table())
    assert result.words == ()
    assert result.open_beats == 10


def test_writeback_addresses_wrap():
    settings = cce.TileSettings(force_raw=True)
    beats = constant_tile_beats(0x01010101, 0xFFFFFFC0)
    result = cce.run_beats(beats, cce.default_code_table(), settings)
    assert [w.addr for w in result.words[:4]] == [0xFFFFFFC0, 0xFFFFFFE0, 0x00000000, 0x00000020]
    assert result.words[63].addr == 0x000007A0
    assert {w.size for w in result.words} == {0xC0}


def test_settings_follow_beat_zero():
    beats = constant_tile_beats(0x01010101, 0x1000) + constant_tile_beats(0x02020202, 0x2000)

    def settings(first_beat):
        return cce.TileSettings(force_raw=first_beat >= 64)

    result = cce.run_beats(beats, cce.default_code_table(), settings)
    assert [tile.raw for _, tile in result.tiles] == [False, True]
    assert len(result.words) == 65


# ==========================================================================
# Case files
# ==========================================================================

def test_case_files_are_current():
    assert make_cases.main(["--check", "--out", str(CASES)]) == 0


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.GENERATED_LINE
    return lines[1:]


def test_case_file_format():
    table = read_hex(CASES / "code_table_default.hex")
    assert len(table) == 64
    assert all(len(line) == 64 for line in table)
    assert table[0][-4:] == "1001"
    assert table[62][-8:-4] == "6025"

    configs = sorted(CASES.glob("*.cfg.hex"))
    assert configs
    tiles = 0
    for config in configs:
        name = config.name[:-len(".cfg.hex")]
        mode, beat_count, word_count, allowed = (int(line, 16) for line in read_hex(config))
        beat_lines = read_hex(CASES / f"{name}.in.hex")
        word_lines = read_hex(CASES / f"{name}.out.hex")
        assert len(beat_lines) == beat_count and all(len(line) == 77 for line in beat_lines)
        assert len(word_lines) == word_count and all(len(line) == 74 for line in word_lines)
        assert mode >> 13 == 0

        settings = cce.TileSettings(force_raw=bool(mode >> 12), esc_len=(mode >> 8) & 0xF,
                                    esc_prefix=mode & 0xFF)
        beats = []
        for line in beat_lines:
            value = int(line, 16)
            beats.append(cce.Beat(bool(value >> 304), (value >> 272) & 0xFFFFFFFF,
                                  value & ((1 << 272) - 1)))
        result = cce.run_beats(beats, [int(line, 16) for line in table], settings)
        words = [(w.size << 288) | (w.addr << 256) | w.data for w in result.words]
        assert words == [int(line, 16) for line in word_lines]
        assert allowed == result.allowed_cycles(8) >= 64 * len(result.tiles)
        tiles += len(result.tiles) + result.dropped
    assert tiles <= 64
