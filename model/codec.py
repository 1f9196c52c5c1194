#!/usr/bin/env python3
# ======================================================================
# codec.py    Lossless row codec, bit-exact reference
# ======================================================================

import random
import sys

PIXEL_BITS = 12
PIXEL_RANGE = 1 << PIXEL_BITS
WORD_BITS = 256
ESCAPE_QUOTIENT = 12
MAX_K = 11


class DecodeError(Exception):
    pass


# ----------------------------------------------------------------------
# Prediction, mapping, Rice parameter
# ----------------------------------------------------------------------

def predict(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def neighbours(row, up, x):
    if x == 0:
        return up[0], up[0], up[0]
    return row[x - 1], up[x], up[x - 1]


def map_residual(pixel, prediction):
    residual = (pixel - prediction) % PIXEL_RANGE
    if residual >= PIXEL_RANGE // 2:
        residual -= PIXEL_RANGE
    return 2 * residual if residual >= 0 else -2 * residual - 1


def unmap_residual(mapped, prediction):
    residual = mapped >> 1 if mapped % 2 == 0 else -((mapped + 1) >> 1)
    return (prediction + residual) % PIXEL_RANGE


def rice_parameter(mapped, x):
    older = mapped[x - 2] if x >= 2 else 0
    oldest = mapped[x - 3] if x >= 3 else 0
    return min(MAX_K, max(0, (older + oldest).bit_length() - 2))


# ----------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------

def code(mapped, k):
    # Returns (value, length), bit 0 of value sent first.
    quotient = mapped >> k
    if quotient < ESCAPE_QUOTIENT:
        low = mapped & ((1 << k) - 1)
        return (1 << quotient) | (low << (quotient + 1)), quotient + 1 + k
    return mapped << ESCAPE_QUOTIENT, ESCAPE_QUOTIENT + PIXEL_BITS


def zero_row(width):
    return [0] * width


def check_row(row, name):
    for x, pixel in enumerate(row):
        if not 0 <= pixel < PIXEL_RANGE:
            raise ValueError(f"{name}[{x}] = {pixel} is not a 12-bit pixel")


# ----------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------

def code_lengths(row, up=None):
    """Code length in bits of every pixel of the row."""
    if up is None:
        up = zero_row(len(row))
    mapped = []
    lengths = []
    for x in range(len(row)):
        a, b, c = neighbours(row, up, x)
        mapped.append(map_residual(row[x], predict(a, b, c)))
        lengths.append(code(mapped[x], rice_parameter(mapped, x))[1])
    return lengths


def encode(row, up=None):
    """Returns the 256-bit words of the row and its length in bits."""
    check_row(row, "row")
    if up is None:
        up = zero_row(len(row))
    check_row(up, "up")
    if len(up) != len(row):
        raise ValueError("row and previous row differ in width")

    stream = 0
    bits = 0
    mapped = []
    for x in range(len(row)):
        a, b, c = neighbours(row, up, x)
        mapped.append(map_residual(row[x], predict(a, b, c)))
        value, length = code(mapped[x], rice_parameter(mapped, x))
        stream |= value << bits
        bits += length

    word_count = (bits + WORD_BITS - 1) // WORD_BITS
    mask = (1 << WORD_BITS) - 1
    words = [(stream >> (WORD_BITS * i)) & mask for i in range(word_count)]
    return words, bits


def length_words(row, up=None):
    return (sum(code_lengths(row, up)) + WORD_BITS - 1) // WORD_BITS


# ----------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------

def decode(words, width, up=None):
    """Rebuilds a row of width pixels. Raises DecodeError on a bad stream."""
    if up is None:
        up = zero_row(width)
    if len(up) != width:
        raise ValueError("previous row has the wrong width")
    for word in words:
        if not 0 <= word < (1 << WORD_BITS):
            raise DecodeError("word wider than 256 bits")

    stream = 0
    for i, word in enumerate(words):
        stream |= word << (WORD_BITS * i)
    total = WORD_BITS * len(words)
    position = 0

    def take(count):
        nonlocal position
        if position + count > total:
            raise DecodeError(f"stream ends inside a code at bit {position}")
        value = (stream >> position) & ((1 << count) - 1)
        position += count
        return value

    row = []
    mapped = []
    for x in range(width):
        k = rice_parameter(mapped, x)
        quotient = 0
        while quotient < ESCAPE_QUOTIENT and take(1) == 0:
            quotient += 1
        if quotient == ESCAPE_QUOTIENT:
            value = take(PIXEL_BITS)
        else:
            value = (quotient << k) | take(k)
        mapped.append(value)
        a, b, c = neighbours(row, up, x)
        row.append(unmap_residual(value, predict(a, b, c)))

    # Padding and length
    if (position + WORD_BITS - 1) // WORD_BITS != len(words):
        raise DecodeError(f"{len(words)} words for {position} bits")
    if stream >> position:
        raise DecodeError("padding of the last word is not zero")
    return row


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

def round_trip(row, up=None):
    words, _ = encode(row, up)
    return decode(words, len(row), up) == row


def self_test(count=300, seed=7):
    generator = random.Random(seed)
    failures = 0
    for trial in range(count):
        width = generator.choice([1, 2, 3, 4, 16, 21, 100, 257, 1920])
        spread = generator.choice([0, 3, 40, 700, 4096])
        base = generator.randrange(PIXEL_RANGE)
        row = [(base + generator.randrange(-spread, spread + 1)) % PIXEL_RANGE
               for _ in range(width)]
        up = None
        if generator.random() < 0.5:
            up = [(pixel + generator.randrange(-spread, spread + 1)) % PIXEL_RANGE
                  for pixel in row]
        if not round_trip(row, up):
            failures += 1
            print(f"round trip failed: trial {trial}, width {width}")
    return failures


if __name__ == "__main__":
    if "--self-test" not in sys.argv[1:]:
        sys.exit("usage: codec.py --self-test")
    failed = self_test()
    print(f"codec round trips: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    sys.exit(1 if failed else 0)
