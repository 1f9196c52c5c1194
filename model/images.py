#!/usr/bin/env python3
# ======================================================================
# images.py    Test image generator shared with the testbench
# ======================================================================

MASK32 = 0xFFFFFFFF

LONG = 0
MEDIUM = 1
SHORT = 2


def hash32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def pixel(seed, camera, exposure, line, x, amp_base, amp_step):
    key = (seed * 0x9E3779B9
           + camera * 0x85EBCA6B
           + exposure * 0xC2B2AE35
           + line * 0x27D4EB2F
           + x * 0x165667B1) & MASK32
    amplitude = amp_base + (line % 4) * amp_step
    noise = hash32(key) % (2 * amplitude + 1) - amplitude
    level = (512 + 1024 * exposure + 128 * camera
             + ((x * (5 + camera)) >> 4) + 3 * line)
    return (level + noise) % 4096


def row(seed, camera, exposure, line, width, amp_base, amp_step):
    return [pixel(seed, camera, exposure, line, x, amp_base, amp_step)
            for x in range(width)]


if __name__ == "__main__":
    # Known values for the testbench's copy of the generator
    print(f"hash32(0)          = {hash32(0):08x}")
    print(f"hash32(1)          = {hash32(1):08x}")
    print(f"hash32(0xdeadbeef) = {hash32(0xDEADBEEF):08x}")
    print("seed 1, camera 2, M, line 7, amp 20 + 3 * 9:",
          row(1, 2, MEDIUM, 7, 8, 20, 9))
