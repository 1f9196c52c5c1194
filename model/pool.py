#!/usr/bin/env python3
# ======================================================================
# pool.py    Compressed pool accounting and occupancy estimate
# ======================================================================

import argparse
import sys

import codec
import images

BLOCKS = 128
BLOCK_WORDS = 24
RING_ENTRIES = 16
STREAMS = 8
CAMERAS = 4
DECODED_SLOTS = 2


def stream_of(camera, exposure):
    return 2 * camera + exposure


def blocks_spanned(written, read):
    # Blocks are taken when their first word is written and returned
    # when their last word (word 23) has been read.
    return -(-written // BLOCK_WORDS) - read // BLOCK_WORDS


# ----------------------------------------------------------------------
# Block accounting
# ----------------------------------------------------------------------

class Pool:
    """Block chains, free count and descriptor rings of the eight streams."""

    def __init__(self):
        self.free = BLOCKS
        self.peak_used = 0
        self.written = [0] * STREAMS
        self.read = [0] * STREAMS
        self.ring_live = [0] * STREAMS
        self.stored = [[] for _ in range(STREAMS)]
        self.overflow_drops = 0

    def used(self):
        return BLOCKS - self.free

    def open_row(self, stream):
        if self.ring_live[stream] == RING_ENTRIES:
            self.overflow_drops += 1
            return False
        self.ring_live[stream] += 1
        return True

    def write_row(self, stream, words, tag=None):
        """Packs a row into the chain. Returns False when it overflows."""
        start = self.written[stream]
        for _ in range(words):
            if self.written[stream] % BLOCK_WORDS == 0:
                if self.free == 0:
                    self.free += (blocks_spanned(self.written[stream], 0)
                                  - blocks_spanned(start, 0))
                    self.written[stream] = start
                    self.overflow_drops += 1
                    return False
                self.free -= 1
                self.peak_used = max(self.peak_used, self.used())
            self.written[stream] += 1
        self.stored[stream].append((tag, words))
        return True

    def read_row(self, stream):
        """Rebuilds the oldest stored row of the stream and frees its blocks."""
        tag, words = self.stored[stream].pop(0)
        before = self.read[stream] // BLOCK_WORDS
        self.read[stream] += words
        self.free += self.read[stream] // BLOCK_WORDS - before
        return tag

    def retire(self, stream, count=1):
        self.ring_live[stream] -= count


# ----------------------------------------------------------------------
# Overflow sequence
# ----------------------------------------------------------------------

def overflow_sequence(phases, width, seed, amp_base, amp_step, rebuild="early"):
    """Runs phases of (camera, exposure, line count) one after another.

    No S rows arrive, so every stream rebuilds only its first two stored
    rows into its two decoded slots and nothing else is ever freed.
    rebuild="early" frees a rebuilt row before the next row of the stream
    is encoded, rebuild="late" only after the row two places later has
    been encoded. A prediction holds for any timing between the two when
    both give the same result.
    """
    pool = Pool()
    rows = []

    for camera, exposure, line_count in phases:
        stream = stream_of(camera, exposure)
        previous = None
        rebuilt = 0
        pending = []

        for line in range(line_count):
            pixels = images.row(seed, camera, exposure, line, width,
                                amp_base, amp_step)
            no_previous = line == 0 or previous is None
            words = codec.length_words(pixels, None if no_previous else previous)

            if not pool.open_row(stream):
                rows.append((camera, exposure, line, no_previous, words, "ring"))
                previous = None
                continue

            kept = pool.write_row(stream, words, tag=line)
            rows.append((camera, exposure, line, no_previous, words,
                         "stored" if kept else "dropped"))
            previous = pixels if kept else None
            if kept and rebuilt + len(pending) < DECODED_SLOTS:
                pending.append(line)

            # Rebuilds of the first two stored rows
            while pending and (rebuild == "early" or line >= pending[0] + 2):
                pool.read_row(stream)
                pending.pop(0)
                rebuilt += 1

        while pending:
            pool.read_row(stream)
            pending.pop(0)
            rebuilt += 1

    return rows, pool


# ----------------------------------------------------------------------
# Sustained workload estimate
# ----------------------------------------------------------------------

# Core cycles. The delays are rough pipeline figures and move the peak
# by well under a block.
ROW_CYCLES = 754
ENCODE_DELAY = 16
ENCODE_PIPELINE = 4
DESCRIPTOR_DELAY = 2
FETCH_DELAY = 6
DECODE_PIPELINE = 4
SHORT_LATENCY = 10


def word_marks(lengths):
    """For every word, the pixel whose code fills it and the first pixel
    whose code touches it."""
    filled = []
    touched = []
    bits = 0
    for x, length in enumerate(lengths):
        bits += length
        while len(touched) * codec.WORD_BITS < bits:
            touched.append(x)
        while (len(filled) + 1) * codec.WORD_BITS <= bits:
            filled.append(x)
    if len(filled) < len(touched):
        filled.append(len(lengths) - 1)
    return filled, touched


class Row:
    def __init__(self, line, lengths):
        self.line = line
        self.words = (sum(lengths) + codec.WORD_BITS - 1) // codec.WORD_BITS
        self.filled, self.touched = word_marks(lengths)
        self.arrival = None
        self.encode_start = None
        self.stored_at = None
        self.decode_start = None
        self.decoded_at = None


def workload_lengths(seed, amp_base, amp_step, width, lines):
    """Code lengths of every L and M row of one frame, by (camera, exposure, line)."""
    table = {}
    for camera in range(CAMERAS):
        for exposure in (images.LONG, images.MEDIUM):
            previous = None
            for line in range(lines):
                pixels = images.row(seed, camera, exposure, line, width,
                                    amp_base, amp_step)
                table[camera, exposure, line] = codec.code_lengths(pixels, previous)
                previous = pixels
    return table


def ingress_order(frames, lines, by_exposure=False):
    """Rows in arrival order as (camera, exposure, row index), index counted
    over the frames of the run. Each line time carries the L row of line t,
    the M row of line t - 8 and the S row of line t - 12 of every camera,
    camera by camera or exposure by exposure."""
    total = frames * lines
    order = []
    for time in range(total + 12):
        wanted = []
        for camera in range(CAMERAS):
            if time < total:
                wanted.append((camera, images.LONG, time))
            if 8 <= time < total + 8:
                wanted.append((camera, images.MEDIUM, time - 8))
            if 12 <= time:
                wanted.append((camera, images.SHORT, time - 12))
        if by_exposure:
            wanted.sort(key=lambda row: (row[1], row[0]))
        order.extend(wanted)
    return order


def earliest(slices, ready):
    free_at = min(slices)
    slot = slices.index(free_at)
    return slot, max(free_at, ready)


def simulate_workload(lengths, lines, frames, width=1920, slices=4,
                      whole_rows=False, by_exposure=False):
    """Schedules a full-rate run and sweeps the pool occupancy over time."""
    rows = {}
    short_start = {}
    encoders = [0] * slices
    decoders = [0] * slices
    time = 0

    # Ingress and encoding, oldest row first
    previous_done = {}
    for camera, exposure, index in ingress_order(frames, lines, by_exposure):
        arrival, time = time, time + ROW_CYCLES * width // 1920
        if exposure == images.SHORT:
            short_start[camera, index] = arrival
            continue
        line = index % lines
        row = Row(line, lengths[camera, exposure, line])
        row.arrival = arrival
        ready = max(arrival + ENCODE_DELAY,
                    previous_done.get((camera, exposure), 0))
        slot, row.encode_start = earliest(encoders, ready)
        end = row.encode_start + width + ENCODE_PIPELINE
        encoders[slot] = end
        row.stored_at = end + DESCRIPTOR_DELAY
        previous_done[camera, exposure] = row.stored_at
        rows[camera, exposure, index] = row

    # Aligner finish times, assuming no partner is late
    short_finish = {key: start + ROW_CYCLES * width // 1920 + SHORT_LATENCY
                    for key, start in short_start.items()}

    # Rebuilds, in order of readiness
    next_index = {(c, e): 0 for c in range(CAMERAS) for e in (0, 1)}
    pending = set(next_index)
    while pending:
        best = None
        for key in sorted(pending):
            camera, exposure = key
            index = next_index[key]
            row = rows[camera, exposure, index]
            ready = row.stored_at
            if index >= 1 and row.line != 0:
                ready = max(ready, rows[camera, exposure, index - 1].decoded_at)
            if index >= 2:
                ready = max(ready, short_finish[camera, index - 2],
                            rows[camera, exposure, index - 1].decoded_at)
            if best is None or ready < best[0]:
                best = (ready, key)
        ready, key = best
        camera, exposure = key
        row = rows[camera, exposure, next_index[key]]
        slot, start = earliest(decoders, ready + FETCH_DELAY)
        row.decode_start = start
        row.decoded_at = start + width + DECODE_PIPELINE
        decoders[slot] = row.decoded_at
        next_index[key] += 1
        if (camera, exposure, next_index[key]) not in rows:
            pending.discard(key)

    # Late partners would stall the aligner
    late = 0
    for (camera, exposure, index), row in rows.items():
        start = short_start[camera, index] + SHORT_LATENCY
        span = ROW_CYCLES * width // 1920
        if (row.decode_start + DECODE_PIPELINE > start
                or row.decoded_at > start + span):
            late += 1

    # Ring entries live from the first beat until decoded and aligned
    ring_events = []
    for (camera, exposure, index), row in rows.items():
        stream = stream_of(camera, exposure)
        ring_events.append((row.arrival, 1, stream))
        ring_events.append((max(row.decoded_at, short_finish[camera, index]), -1, stream))
    ring_events.sort(key=lambda event: (event[0], -event[1]))
    live = [0] * STREAMS
    ring_peak = 0
    for _, change, stream in ring_events:
        live[stream] += change
        ring_peak = max(ring_peak, live[stream])

    # Occupancy sweep, allocations ahead of frees in one cycle. With
    # whole_rows a row takes all its words when its encoding starts and
    # gives them back when its rebuild ends, an upper bound on the real use.
    events = []
    for (camera, exposure, index), row in rows.items():
        stream = stream_of(camera, exposure)
        if whole_rows:
            events.append((row.encode_start, 0, stream, row.words))
            events.append((row.decoded_at, 1, stream, row.words))
            continue
        for word in range(row.words):
            events.append((row.encode_start + row.filled[word] + 1, 0, stream, 1))
            events.append((row.decode_start + row.touched[word], 1, stream, 1))
    events.sort()

    written = [0] * STREAMS
    read = [0] * STREAMS
    used = 0
    peak = (0, 0)
    for when, kind, stream, count in events:
        before = blocks_spanned(written[stream], read[stream])
        if kind == 0:
            written[stream] += count
        else:
            read[stream] += count
        used += blocks_spanned(written[stream], read[stream]) - before
        if used > peak[0]:
            peak = (used, when)

    # Rows present in the pool at the peak
    long_rows = [0] * CAMERAS
    medium_rows = [0] * CAMERAS
    for (camera, exposure, index), row in rows.items():
        first_write = row.encode_start + row.filled[0] + 1
        last_read = row.decode_start + row.touched[-1]
        if first_write <= peak[1] <= last_read:
            if exposure == images.LONG:
                long_rows[camera] += 1
            else:
                medium_rows[camera] += 1

    return {
        "peak_blocks": peak[0],
        "peak_cycle": peak[1],
        "late_partners": late,
        "ring_peak": ring_peak,
        "long_rows_at_peak": long_rows,
        "medium_rows_at_peak": medium_rows,
        "cycles": time,
    }


def length_summary(lengths):
    words = [(sum(bits) + codec.WORD_BITS - 1) // codec.WORD_BITS
             for bits in lengths.values()]
    return {
        "rows": len(words),
        "mean_words": sum(words) / len(words),
        "max_words": max(words),
        "min_words": min(words),
        "over_48": sum(1 for w in words if w > 48) / len(words),
    }


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="pool occupancy of the workload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--amp-base", type=int, required=True)
    parser.add_argument("--amp-step", type=int, required=True)
    parser.add_argument("--lines", type=int, default=32)
    parser.add_argument("--frames", type=int, default=3)
    arguments = parser.parse_args()

    lengths = workload_lengths(arguments.seed, arguments.amp_base,
                               arguments.amp_step, 1920, arguments.lines)
    summary = length_summary(lengths)
    for key, value in summary.items():
        print(f"{key:12s} {value}")

    fits = True
    print("order        accounting   peak blocks   late partners   ring peak")
    for by_exposure in (False, True):
        for whole_rows in (False, True):
            result = simulate_workload(lengths, arguments.lines, arguments.frames,
                                       whole_rows=whole_rows,
                                       by_exposure=by_exposure)
            print(f"{'exposure' if by_exposure else 'camera':12s} "
                  f"{'whole rows' if whole_rows else 'words':12s} "
                  f"{result['peak_blocks']:11d}   {result['late_partners']:13d}   "
                  f"{result['ring_peak']:9d}")
            fits &= (result["peak_blocks"] <= BLOCKS
                     and not result["late_partners"]
                     and result["ring_peak"] <= RING_ENTRIES)
    return 0 if fits else 1


if __name__ == "__main__":
    sys.exit(main())
