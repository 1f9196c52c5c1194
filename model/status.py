#!/usr/bin/env python3
# ======================================================================
# status.py    Status counters and packets in stream order
# ======================================================================

import sys

LIMIT = 65535
POOL_BLOCKS = 128

BEAT0 = ("long_rows", "medium_rows", "short_rows", "overflow_drops",
         "length_errors", "order_errors", "filled_rows", "long_missing",
         "medium_missing")
BEAT1 = ("discarded_beats", "config_errors", "ingress_resets", "free_blocks",
         "peak_blocks", "frame_errors", "frames", "config_writes",
         "status_requests")
LEVELS = ("free_blocks", "peak_blocks", "frame_errors")
EVENTS = tuple(name for name in BEAT0 + BEAT1 if name not in LEVELS)


class Request:
    def __init__(self, mode):
        self.mode = mode
        self.requests = 1


class Packet:
    def __init__(self, number, mode, requests):
        self.number = number
        self.mode = mode
        self.requests = requests
        self.beat0 = None
        self.beat1 = None

    def values(self):
        return dict(zip(BEAT0 + BEAT1, self.beat0 + self.beat1))


# ----------------------------------------------------------------------
# Status unit
# ----------------------------------------------------------------------

class StatusUnit:
    """Counters, COUNTER_MODE and packet formation, one step a call.

    Steps are applied in stream order. An event of a load cycle is applied
    after the load, and a request of a load cycle after load_first, so
    that both count toward the next packet as in the block.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.count = dict.fromkeys(EVENTS, 0)
        self.mode = 0
        self.used = 0
        self.peak = 0
        self.frame_errors = 0
        self.queued = None
        self.packet = None
        self.packet_number = 0
        self.sent = []

    # Events and levels
    def event(self, name, amount=1):
        self.count[name] = min(self.count[name] + amount, LIMIT)

    def blocks(self, used):
        self.used = used
        self.peak = max(self.peak, used)

    def clear(self):
        # CONTROL bit 0 wins over an event or a read of the same cycle
        for name in EVENTS:
            self.count[name] = 0
        # peak_blocks is 0 for one cycle, then follows the blocks in use
        self.peak = self.used

    # Registers
    def write_mode(self, value):
        self.mode = value & 1

    # Requests
    def request(self):
        self.event("status_requests")
        waiting = self.packet is not None and self.packet.beat1 is None
        if waiting and self.queued is None and self.packet.mode == self.mode:
            self.packet.requests += 1
        elif self.queued is not None:
            self.queued.mode = self.mode
            self.queued.requests += 1
        else:
            self.queued = Request(self.mode)

    # Beat 0 is loaded once a request waits and no packet is in flight
    def load_first(self):
        if self.queued is None or self.packet is not None:
            return False
        self.packet = Packet(self.packet_number, self.queued.mode, self.queued.requests)
        self.queued = None
        self.packet.beat0 = [self.count[name] for name in BEAT0]
        if self.packet.mode:
            for name in BEAT0:
                self.count[name] = 0
        return True

    # Beat 1 is loaded in the cycle beat 0 is taken
    def take_first(self):
        levels = {"free_blocks": POOL_BLOCKS - self.used, "peak_blocks": self.peak,
                  "frame_errors": self.frame_errors}
        self.packet.beat1 = [levels[name] if name in LEVELS else self.count[name]
                             for name in BEAT1]
        if self.packet.mode:
            for name in BEAT1:
                if name not in LEVELS:
                    self.count[name] = 0
            self.peak = self.used

    def take_last(self):
        packet = self.packet
        self.packet = None
        self.packet_number = (self.packet_number + 1) % 2048
        self.sent.append(packet)
        return packet

    def quiet_request(self):
        """A request on an idle block and an egress that is always ready."""
        self.request()
        self.load_first()
        self.take_first()
        return self.take_last()


# ----------------------------------------------------------------------
# Self-test, worked out by hand from the counter rules
# ----------------------------------------------------------------------

def self_test():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"  {name}: got {got}, expected {wanted}")

    # Mode 0 keeps counting, mode 1 clears what each packet reports
    unit = StatusUnit()
    unit.event("long_rows", 3)
    expect("mode 0 first", unit.quiet_request().values()["long_rows"], 3)
    unit.event("long_rows")
    expect("mode 0 second", unit.quiet_request().values()["long_rows"], 4)
    unit.event("config_writes")
    unit.write_mode(1)
    unit.event("long_rows")
    packet = unit.quiet_request()
    expect("mode 1 first", (packet.mode, packet.values()["long_rows"],
                            packet.values()["status_requests"]), (1, 5, 3))
    packet = unit.quiet_request()
    expect("mode 1 second", (packet.values()["long_rows"],
                             packet.values()["status_requests"]), (0, 1))

    # An event of a load cycle counts toward the next packet
    unit = StatusUnit()
    unit.write_mode(1)
    unit.request()
    unit.load_first()
    unit.event("order_errors")
    unit.event("discarded_beats")
    unit.take_first()
    unit.event("discarded_beats")
    first = unit.take_last().values()
    second = unit.quiet_request().values()
    expect("load cycle events", (first["order_errors"], first["discarded_beats"],
                                 second["order_errors"], second["discarded_beats"]),
           (0, 1, 1, 1))

    # Saturation between two reads
    unit = StatusUnit()
    unit.write_mode(1)
    unit.event("discarded_beats", LIMIT + 4)
    expect("saturated", unit.quiet_request().values()["discarded_beats"], LIMIT)
    unit.event("discarded_beats", 2)
    expect("after saturation", unit.quiet_request().values()["discarded_beats"], 2)

    # Peak restarts from the blocks in use at the beat 1 load
    unit = StatusUnit()
    unit.write_mode(1)
    unit.blocks(40)
    unit.blocks(25)
    expect("peak", unit.quiet_request().values()["peak_blocks"], 40)
    unit.blocks(10)
    expect("peak restart", unit.quiet_request().values()["peak_blocks"], 25)

    # A mode write while beat 0 waits does not change its packet
    unit = StatusUnit()
    unit.request()
    unit.load_first()
    unit.write_mode(1)
    unit.request()
    unit.request()
    unit.write_mode(0)
    unit.request()
    unit.take_first()
    first = unit.take_last()
    unit.load_first()
    unit.take_first()
    second = unit.take_last()
    expect("modes of merged packets", (first.mode, first.requests, second.mode,
                                       second.requests), (0, 1, 0, 3))

    # Same mode joins the waiting packet
    unit = StatusUnit()
    unit.write_mode(1)
    unit.request()
    unit.load_first()
    unit.request()
    unit.take_first()
    packet = unit.take_last()
    expect("joined", (packet.requests, packet.values()["status_requests"],
                      unit.load_first()), (2, 2, False))

    # CONTROL clears everything but the mode
    unit = StatusUnit()
    unit.write_mode(1)
    unit.event("frames", 7)
    unit.blocks(9)
    unit.clear()
    packet = unit.quiet_request()
    expect("control clear", (packet.mode, packet.values()["frames"],
                             packet.values()["peak_blocks"]), (1, 0, 9))

    for line in failures:
        print(line)
    return len(failures)


if __name__ == "__main__":
    count = self_test()
    print(f"status model self-test: {'FAIL' if count else 'PASS'}")
    sys.exit(1 if count else 0)
