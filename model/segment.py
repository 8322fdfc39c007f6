# ============================================================================
# segment.py : segment decoder, encoder and test rows
# ============================================================================

import random

SAMPLES = 64
GROUPS = 8
SAMPLE_MAX = 1023
FIRST_LSB = 0
STEP_LSB = 10
RESIDUAL_LSB = 42


def clip(value):
    return min(max(value, 0), SAMPLE_MAX)


def group_of(index):
    return index // 8


def residual_lsb(index):
    return RESIDUAL_LSB + 3 * (index - 1)


def signed3(code):
    return code - 8 if code & 4 else code


# ----------------------------------------------------------------------------
# Decode
# ----------------------------------------------------------------------------

def decode(segment):
    """Return the 64 samples of a 256-bit segment."""
    steps = [(segment >> (STEP_LSB + 4 * g)) & 0xF for g in range(GROUPS)]
    samples = [(segment >> FIRST_LSB) & 0x3FF]
    for i in range(1, SAMPLES):
        residual = signed3((segment >> residual_lsb(i)) & 0x7)
        samples.append(clip(samples[-1] + residual * (1 << steps[group_of(i)])))
    return samples


# ----------------------------------------------------------------------------
# Encode
# ----------------------------------------------------------------------------

def quantize(difference, step):
    half = (1 << step) >> 1
    return min(max((difference + half) >> step, -4), 3)


def encode(samples):
    """Encode 64 samples by closed-loop quantization.

    Each group takes the step with the smallest total absolute error over
    its samples, the smaller step on a tie.
    """
    if len(samples) != SAMPLES:
        raise ValueError("a segment holds 64 samples")
    segment = clip(samples[0])
    recon = segment
    for g in range(GROUPS):
        members = range(max(1, 8 * g), 8 * g + 8)
        best = None
        for step in range(16):
            value, error, codes = recon, 0, []
            for i in members:
                code = quantize(samples[i] - value, step)
                value = clip(value + code * (1 << step))
                error += abs(samples[i] - value)
                codes.append(code)
            if best is None or error < best[0]:
                best = (error, step, codes, value)
        _, step, codes, recon = best
        segment |= step << (STEP_LSB + 4 * g)
        for i, code in zip(members, codes):
            segment |= (code & 0x7) << residual_lsb(i)
    return segment


# ----------------------------------------------------------------------------
# Test rows
# ----------------------------------------------------------------------------

def smooth_row(rng, length=SAMPLES):
    """A row of a smooth picture: offset, slope, curvature and small noise."""
    offset = rng.randrange(64, 960)
    slope = rng.uniform(-6.0, 6.0)
    curve = rng.uniform(-0.08, 0.08)
    noise = rng.choice((0, 1, 2))
    return [clip(round(offset + slope * i + curve * i * i)
                 + rng.randint(-noise, noise)) for i in range(length)]


def random_segment(rng):
    return rng.getrandbits(256)


__all__ = ["decode", "encode", "smooth_row", "random_segment", "quantize",
           "clip"]
