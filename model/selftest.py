# ============================================================================
# selftest.py : self-test of the reference model
# ============================================================================

import random
import sys

from .segment import decode, encode, smooth_row, random_segment
from .window import (Frame, Request, assemble, release_ready, segment_list,
                     window_beats)


class Checker:
    def __init__(self):
        self.failures = []
        self.count = 0

    def equal(self, name, got, expected):
        self.count += 1
        if got != expected:
            self.failures.append(f"{name}: got {got!r}, expected {expected!r}")


def make_segment(first, steps, residuals):
    word = first & 0x3FF
    for g, step in enumerate(steps):
        word |= (step & 0xF) << (10 + 4 * g)
    for i, code in residuals.items():
        word |= (code & 0x7) << (42 + 3 * (i - 1))
    return word


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def check_decode(check, plant):
    steps = [1, 0, 0, 0, 0, 0, 0, 15]
    residuals = {1: 3, 2: -4, 8: -1, 56: -4, 57: 3}
    samples = decode(make_segment(5, steps, residuals))
    expected_sample2 = 4 if plant else 3
    check.equal("decode sample 1", samples[1], 11)
    check.equal("decode sample 2", samples[2], expected_sample2)
    check.equal("decode sample 8", samples[8], 2)
    check.equal("decode step 15 low", samples[56], 0)
    check.equal("decode step 15 high", samples[57], 1023)
    check.equal("decode tail", samples[63], 1023)

    # Reserved bits are ignored
    word = make_segment(700, steps, residuals)
    check.equal("decode reserved", decode(word | (0x1FFFFFF << 231)),
                decode(word))


def check_encode(check):
    rng = random.Random(11)
    ramp = list(range(100, 164))
    check.equal("encode ramp", decode(encode(ramp)), ramp)
    flat = [1023] * 64
    check.equal("encode flat", decode(encode(flat)), flat)

    worst = 0
    for _ in range(200):
        row = smooth_row(rng)
        got = decode(encode(row))
        worst = max(worst, max(abs(a - b) for a, b in zip(got, row)))
    check.equal("encode smooth error within 8", worst <= 8, True)

    # A jump needs a large step, and the closed loop recovers behind it
    jump = [0] * 32 + [1000] * 32
    got = decode(encode(jump))
    check.equal("encode jump end", got[63], 1000)


def check_requests(check):
    request = Request(tag=0x49, slot=3, plane=1, x0=8191, y0=17, width=256,
                      height=2)
    check.equal("request round trip", Request.unpack(request.pack()), request)
    check.equal("request core", request.core, 1)
    check.equal("request fields", Request(0, 0, 0, 0, 0, 1, 1).pack(), 0)

    frame = Frame(luma_base=0x10_0000_1000, chroma_base=0xFF_FFFF_FFE0,
                  pitch=0x2000)
    reads = segment_list(Request(1, 0, 0, 60, 2, 10, 2), frame)
    check.equal("segment list", reads, [
        (2, 0, 0x10_0000_5000), (2, 1, 0x10_0000_5020),
        (3, 0, 0x10_0000_7000), (3, 1, 0x10_0000_7020)])
    reads = segment_list(Request(1, 0, 1, 64, 0, 1, 1), frame)
    check.equal("address wraps", reads, [(0, 1, 0x0)])
    check.equal("widest row", len(segment_list(
        Request(1, 0, 0, 63, 0, 256, 1), frame)), 5)

    check.equal("luma at watermark", release_ready(
        Request(0, 0, 0, 0, 10, 1, 20), 30), True)
    check.equal("luma under watermark", release_ready(
        Request(0, 0, 0, 0, 10, 1, 20), 29), False)
    check.equal("chroma at watermark", release_ready(
        Request(0, 0, 1, 0, 10, 1, 20), 60), True)
    check.equal("chroma under watermark", release_ready(
        Request(0, 0, 1, 0, 10, 1, 20), 59), False)
    check.equal("chroma bottom rows", release_ready(
        Request(0, 0, 1, 0, 8191, 1, 256), 16893), False)
    check.equal("chroma bottom rows released", release_ready(
        Request(0, 0, 1, 0, 8191, 1, 256), 16894), True)


def check_assemble(check):
    ramp = encode(list(range(0, 64)))
    high = encode(list(range(64, 128)))
    request = Request(tag=7, slot=0, plane=0, x0=40, y0=0, width=30, height=2)
    beats = assemble(request, [ramp, high, ramp, high])
    check.equal("beat count", len(beats), 4)
    first = beats[0][0]
    check.equal("beat sample 0", first & 0x3FF, 40)
    check.equal("beat sample 24", (first >> 240) & 0x3FF, 64)
    second = beats[1][0]
    check.equal("beat tail", second & 0x3FF, 65)
    check.equal("beat padding", second >> 50, 0)
    check.equal("last flags", [b[2] for b in beats],
                [False, False, False, True])
    check.equal("tags", {b[1] for b in beats}, {7})

    wide = Request(tag=1, slot=0, plane=0, x0=51, y0=0, width=256, height=1)
    frame = Frame(pitch=0x400)
    rng = random.Random(5)
    memory = {}

    def fetch(address):
        return memory.setdefault(address, random_segment(rng))

    beats = window_beats(wide, frame, fetch)
    check.equal("widest row beats", len(beats), 11)
    check.equal("widest row padding", beats[-1][0] >> 60, 0)
    samples = []
    for s in range(5):
        samples.extend(decode(memory[32 * s]))
    check.equal("widest row last sample", (beats[-1][0] >> 50) & 0x3FF,
                samples[51 + 255])


def run(plant=False):
    check = Checker()
    check_decode(check, plant)
    check_encode(check)
    check_requests(check)
    check_assemble(check)
    return check


def main():
    check = run()
    for failure in check.failures:
        print("FAIL", failure)

    # A wrong expected value must be seen
    planted = run(plant=True)
    if len(planted.failures) != 1:
        print("FAIL planted wrong value not detected")
        check.failures.append("planted")

    if check.failures:
        print(f"{check.count - len(check.failures)} passed, "
              f"{len(check.failures)} failed")
        return 1
    print(f"{check.count} passed, 0 failed")
    return 0


if __name__ == "__main__":
    if "--plant" in sys.argv[1:]:
        result = run(plant=True)
        for failure in result.failures:
            print("FAIL", failure)
        sys.exit(1 if result.failures else 0)
    sys.exit(main())
