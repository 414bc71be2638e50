#!/usr/bin/env python3
import pathlib
import random
import sys

VALUES = 64
LINE_BYTES = 128
SECTOR_BYTES = 32
BITMAP_BYTES = 8
RAW_LIMIT = 60            # above this many nonzero values a line stays raw

CODE_RAW = 0x0
CODE_ZERO = 0xF

SLICES = 4
BANKS = 8


# LINE FORMAT

def line_bytes(values):
    return b"".join(v.to_bytes(2, "little") for v in values)


def encode(values):
    """Return (code, stored bytes, strobes) of one line of 64 BF16 values.

    The stored bytes are the 128 bytes of the line's memory image, zero after
    the last written sector. Strobes has bit b set when byte b is written.
    """
    assert len(values) == VALUES
    nonzero = [v for v in values if v != 0]
    count = len(nonzero)

    if count == 0:
        return CODE_ZERO, bytes(LINE_BYTES), 0
    if count > RAW_LIMIT:
        return CODE_RAW, line_bytes(values), (1 << LINE_BYTES) - 1

    bitmap = sum(1 << lane for lane, v in enumerate(values) if v != 0)
    packed = bitmap.to_bytes(BITMAP_BYTES, "little") + line_bytes(nonzero)
    sectors = -(-len(packed) // SECTOR_BYTES)
    stored = packed.ljust(LINE_BYTES, b"\0")
    return sectors, stored, (1 << (sectors * SECTOR_BYTES)) - 1


def decode(code, stored):
    """Return the 64 values that a load of a line with this code delivers."""
    if code == CODE_ZERO:
        return [0] * VALUES
    if not 1 <= code <= 4:
        return [int.from_bytes(stored[2 * i:2 * i + 2], "little") for i in range(VALUES)]

    bitmap = int.from_bytes(stored[:BITMAP_BYTES], "little")
    values = []
    offset = BITMAP_BYTES
    for lane in range(VALUES):
        if bitmap >> lane & 1:
            values.append(int.from_bytes(stored[offset:offset + 2], "little"))
            offset += 2
        else:
            values.append(0)
    return values


# OFFSET TABLE

def table_slot(slice_index, line):
    """Return (bank, word, nibble) that hold the code of a line."""
    bank = ((line & 7) + 2 * slice_index) % BANKS
    word = slice_index << 6 | line >> 7
    nibble = line >> 3 & 15
    return bank, word, nibble


# VECTORS

def random_line(rng, count, pick=None):
    lanes = rng.sample(range(VALUES), count)
    values = [0] * VALUES
    for lane in lanes:
        values[lane] = pick() if pick else rng.randrange(1, 1 << 16)
    return values


def format_cases(rng):
    cases = []
    for count in (0, 1, 12, 13, 28, 29, 44, 45, 60, 61, 64):
        repeats = 1 if count in (0, 64) else 2
        for _ in range(repeats):
            cases.append((f"{count} nonzero", random_line(rng, count)))

    one_bit = lambda: 1 << rng.randrange(16)
    cases.append(("-0.0 in lane 63 alone", [0] * 63 + [0x8000]))
    cases.append(("0x0001 in lane 0 alone", [0x0001] + [0] * 63))
    cases.append(("-0.0 in every lane", [0x8000] * VALUES))
    cases.append(("-0.0 in even lanes", [0x8000 if lane % 2 == 0 else 0 for lane in range(VALUES)]))
    for count in (12, 13, 29, 45, 60):
        cases.append((f"{count} one-bit values", random_line(rng, count, one_bit)))
    cases.append(("-0.0 and 0x0001 mixed, 28 nonzero",
                  random_line(rng, 28, lambda: rng.choice((0x8000, 0x0001)))))
    return cases


def hex_word(value):
    return f"{value:0256x}"


def write_format_vectors(path):
    rng = random.Random(20261)
    cases = format_cases(rng)
    lines = [
        "// Written by model/zvc_model.py from seed 20261; do not edit.",
        "// Word 0 is the case count. Each case is three 1024-bit words: the line,",
        "// the stored image and {strobes[127:0], 4'b0, code[3:0]}.",
        hex_word(len(cases)),
    ]
    for index, (name, values) in enumerate(cases):
        code, stored, strobes = encode(values)
        assert decode(code, stored) == values
        lines.append(f"// case {index}: {name}, code {code:x}")
        lines.append(hex_word(int.from_bytes(line_bytes(values), "little")))
        lines.append(hex_word(int.from_bytes(stored, "little")))
        lines.append(hex_word(strobes << 8 | code))
    path.write_text("\n".join(lines) + "\n")
    return len(cases)


def self_check():
    rng = random.Random(7)
    for count in range(VALUES + 1):
        values = random_line(rng, count)
        code, stored, strobes = encode(values)
        assert decode(code, stored) == values
        written = bin(strobes).count("1")
        if count == 0:
            assert code == CODE_ZERO and written == 0
        elif count > RAW_LIMIT:
            assert code == CODE_RAW and written == LINE_BYTES
        else:
            assert written == code * SECTOR_BYTES == -(-(8 + 2 * count) // 32) * 32
    assert table_slot(3, 0x1FFF) == (5, 0xFF, 15)
    assert table_slot(1, 0x0085) == (7, 0x41, 0)


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    self_check()
    count = write_format_vectors(root / "tests" / "cases" / "formats.hex")
    print(f"wrote {count} format cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
