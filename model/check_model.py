#!/usr/bin/env python3
# ======================================================================
# check_model.py    Self-check of the codec and pool model
# ======================================================================

import argparse
import filecmp
import pathlib
import random
import subprocess
import sys

import codec
import gen_cases
import images
import pool
import status

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRATCH = ROOT / "build" / "model" / "cases"

# ----------------------------------------------------------------------
# Known answers, worked out by hand from the codec rules
# ----------------------------------------------------------------------

# (row, previous row, words, bits)
KNOWN_ANSWERS = [
    # every residual 0 at k 0, four codes "1"
    ([0, 0, 0, 0], None, [0xF], 4),

    # m 10 at k 0, m 3 at k 0, m 0 at k 2, m 14 at k 2
    ([5, 3, 3, 10], None, [0xA0C400], 24),

    # with previous line: m 0, m 2, escape of 393 at k 0, escape of 390 at k 0
    ([100, 101, 4000, 99], [100] * 4, [0x1860001890009], 52),

    # residual -2048 twice (m 4095, escapes), then m 0 at k 10 and at k 11
    ([2048, 0, 0, 0], None, [0x0801FFF000FFF000], 71),

    # 260 codes "1" fill word 0 and four bits of word 1
    ([7] * 260, [7] * 260, [(1 << 256) - 1, 0xF], 260),
]


def check_known_answers(inject_fault):
    failures = 0
    for number, (row, up, words, bits) in enumerate(KNOWN_ANSWERS):
        expected = list(words)
        if inject_fault and number == 1:
            expected[0] ^= 1 << 5
        encoded, length = codec.encode(row, up)
        if encoded != expected or length != bits:
            failures += 1
            print(f"  known answer {number}: got {[hex(w) for w in encoded]} "
                  f"({length} bits), expected {[hex(w) for w in expected]} ({bits} bits)")
        elif codec.decode(expected, len(row), up) != row:
            failures += 1
            print(f"  known answer {number}: decode mismatch")
    return failures


# ----------------------------------------------------------------------
# Round trips and corrupted words
# ----------------------------------------------------------------------

def check_image_round_trips():
    failures = 0
    for camera in range(4):
        for exposure in (images.LONG, images.MEDIUM):
            previous = None
            for line in range(6):
                row = images.row(5, camera, exposure, line, 1920, 4, 200)
                if not codec.round_trip(row, previous):
                    failures += 1
                    print(f"  image round trip: camera {camera}, exposure {exposure}, line {line}")
                previous = row
    return failures


def check_corruption_detected(trials=200):
    # Every flipped bit, inside the codes or in the padding, must change
    # the rebuilt row or be rejected by the decoder.
    generator = random.Random(11)
    missed = 0
    for trial in range(trials):
        width = generator.choice([16, 100, 1920])
        row = images.row(trial, 1, images.MEDIUM, 3, width, generator.randrange(0, 300), 0)
        words, bits = codec.encode(row)
        position = generator.randrange(len(words) * codec.WORD_BITS)
        words[position // codec.WORD_BITS] ^= 1 << (position % codec.WORD_BITS)
        try:
            detected = codec.decode(words, width) != row
        except codec.DecodeError:
            detected = True
        if not detected:
            missed += 1
            print(f"  corruption missed: trial {trial}, bit {position} of {bits}")
    return missed


# ----------------------------------------------------------------------
# Pool accounting, worked out by hand
# ----------------------------------------------------------------------

def check_pool():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"  {name}: got {got}, expected {wanted}")

    # Rows of 20, 20 and 10 words share three blocks
    accounting = pool.Pool()
    for words in (20, 20, 10):
        accounting.write_row(0, words)
    expect("packed rows", accounting.free, 125)
    accounting.read_row(0)
    expect("first read", accounting.free, 125)
    accounting.read_row(0)
    expect("second read", accounting.free, 126)

    # A dropped row returns only the blocks taken for it
    accounting = pool.Pool()
    accounting.write_row(0, 24 * 126)
    accounting.write_row(1, 10)
    expect("before overflow", accounting.free, 1)
    expect("overflow", accounting.write_row(1, 40), False)
    expect("after overflow", accounting.free, 1)
    expect("row after overflow", accounting.write_row(1, 38), True)
    expect("pool full", (accounting.free, accounting.peak_used), (0, 128))
    accounting.read_row(1)
    accounting.read_row(1)
    expect("freed after reads", accounting.free, 2)
    expect("drop count", accounting.overflow_drops, 1)

    # Sixteen ring entries
    accounting = pool.Pool()
    opened = [accounting.open_row(3) for _ in range(17)]
    expect("ring", opened.count(True), 16)
    accounting.retire(3)
    expect("ring after retire", accounting.open_row(3), True)

    for line in failures:
        print(line)
    return len(failures)


# ----------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------

def check_cases():
    committed = ROOT / "tests" / "cases"
    generated = subprocess.run(
        [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(SCRATCH)],
        capture_output=True, text=True)
    if generated.returncode != 0:
        print(generated.stderr)
        return 1
    names = sorted(path.name for path in SCRATCH.glob("*.hex"))
    failures = 0
    for name in names:
        if not (committed / name).exists():
            print(f"  tests/cases/{name} is missing")
            failures += 1
        elif not filecmp.cmp(SCRATCH / name, committed / name, shallow=False):
            print(f"  tests/cases/{name} differs from the model")
            failures += 1
    return failures if names else 1


def read_hex(path):
    # Same reading as $readmemh: comments dropped, values in order
    values = []
    for line in path.read_text().splitlines():
        values.extend(int(token, 16) for token in line.split("//")[0].split())
    return values


def check_vector_files():
    cases = ROOT / "tests" / "cases"
    try:
        index = read_hex(cases / "codec_index.hex")
        pixels = read_hex(cases / "codec_pixels.hex")
        words = read_hex(cases / "codec_words.hex")
    except (OSError, ValueError) as error:
        print(f"  {error}")
        return 1
    failures = 0
    for case in range(index[0]):
        width, no_previous, count, bits, pixel_offset, word_offset = \
            index[1 + 6 * case: 7 + 6 * case]
        row = pixels[pixel_offset: pixel_offset + width]
        up = None if no_previous else pixels[pixel_offset + width: pixel_offset + 2 * width]
        code = words[word_offset: word_offset + count]
        try:
            rebuilt = codec.decode(code, width, up)
        except codec.DecodeError as error:
            rebuilt = str(error)
        if rebuilt != row or codec.encode(row, up) != (code, bits):
            failures += 1
            print(f"  codec case {case} does not match its words")
    return failures if index[0] else 1


# ----------------------------------------------------------------------
# Clear-on-read packets
# ----------------------------------------------------------------------

def check_clear_on_read(inject_fault):
    # The committed packets must sum to the totals on their last line and
    # to the totals of a fresh run of the model.
    try:
        values = read_hex(ROOT / "tests" / "cases" / "clear_on_read_packets.hex")
    except (OSError, ValueError) as error:
        print(f"  {error}")
        return 1
    size = 1 + len(status.EVENTS)
    count = values[0] if values else 0
    records = [values[1 + size * number: 1 + size * (number + 1)] for number in range(count + 1)]
    if count == 0 or len(values) != 1 + size * (count + 1):
        print(f"  clear_on_read_packets.hex holds {len(values)} values for {count} packets")
        return 1
    if inject_fault:
        records[2][1 + status.EVENTS.index("medium_rows")] += 1
    packets, totals = records[:-1], records[-1][1:]
    _, _, model_totals = gen_cases.clear_on_read_case()

    failures = 0
    for index, name in enumerate(status.EVENTS):
        summed = sum(packet[1 + index] for packet in packets)
        if summed != totals[index] or summed != model_totals[name]:
            failures += 1
            print(f"  {name}: packets sum to {summed}, totals line {totals[index]}, "
                  f"model {model_totals[name]}")
    return failures


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="check the reference model")
    parser.add_argument("--inject-fault", action="store_true",
                        help="corrupt one known answer and one clear-on-read packet, "
                             "so the checks must fail")
    arguments = parser.parse_args()

    checks = [
        ("known answers", lambda: check_known_answers(arguments.inject_fault)),
        ("random round trips", codec.self_test),
        ("image round trips", check_image_round_trips),
        ("corrupted words detected", check_corruption_detected),
        ("pool accounting", check_pool),
        ("status counters", status.self_test),
        ("committed cases current", check_cases),
        ("codec vector files", check_vector_files),
        ("clear-on-read packets", lambda: check_clear_on_read(arguments.inject_fault)),
    ]
    failed = 0
    for name, check in checks:
        count = check()
        print(f"{name:28s} {'FAIL' if count else 'PASS'}")
        failed += 1 if count else 0

    print(f"model check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
