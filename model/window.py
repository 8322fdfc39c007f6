# ============================================================================
# window.py : requests, segment addresses, release and output beats
# ============================================================================

from dataclasses import dataclass

from .segment import decode

ADDRESS_MASK = (1 << 40) - 1
BEAT_SAMPLES = 25
SEGMENT_BYTES = 32


@dataclass
class Request:
    tag: int
    slot: int
    plane: int
    x0: int
    y0: int
    width: int
    height: int

    def pack(self):
        if not (1 <= self.width <= 256 and 1 <= self.height <= 256):
            raise ValueError("window sizes run from 1 to 256")
        return (self.tag & 0xFF
                | (self.slot & 0xF) << 8
                | (self.plane & 1) << 12
                | (self.x0 & 0x1FFF) << 13
                | (self.y0 & 0x1FFF) << 26
                | (self.width - 1) << 39
                | (self.height - 1) << 47)

    @classmethod
    def unpack(cls, word):
        return cls(tag=word & 0xFF,
                   slot=(word >> 8) & 0xF,
                   plane=(word >> 12) & 1,
                   x0=(word >> 13) & 0x1FFF,
                   y0=(word >> 26) & 0x1FFF,
                   width=((word >> 39) & 0xFF) + 1,
                   height=((word >> 47) & 0xFF) + 1)

    @property
    def core(self):
        return self.tag >> 6

    @property
    def first_column(self):
        return self.x0 // 64

    @property
    def last_column(self):
        return (self.x0 + self.width - 1) // 64

    @property
    def segments_per_row(self):
        return self.last_column - self.first_column + 1

    @property
    def beats_per_row(self):
        return -(-self.width // BEAT_SAMPLES)


@dataclass
class Frame:
    """One slot of the frame table, as the registers hold it."""
    luma_base: int = 0
    chroma_base: int = 0
    pitch: int = 0
    watermark: int = 0

    def base(self, plane):
        value = self.chroma_base if plane else self.luma_base
        return value & ADDRESS_MASK & ~0x1F


# ----------------------------------------------------------------------------
# Segment list and release
# ----------------------------------------------------------------------------

def segment_list(request, frame):
    """Reads of a window in issue order, as (row, column, address)."""
    base = frame.base(request.plane)
    pitch = frame.pitch & 0xFFFFE0
    reads = []
    for y in range(request.y0, request.y0 + request.height):
        for s in range(request.first_column, request.last_column + 1):
            address = (base + y * pitch + s * SEGMENT_BYTES) & ADDRESS_MASK
            reads.append((y, s, address))
    return reads


def release_ready(request, watermark):
    rows = request.y0 + request.height
    if request.plane:
        rows *= 2
    return rows <= (watermark & 0xFFFF)


# ----------------------------------------------------------------------------
# Window assembly
# ----------------------------------------------------------------------------

def pack_beat(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & 0x3FF) << (10 * k)
    return word


def assemble(request, segments):
    """Beats of a window from its segments in issue order.

    Returns a list of (data, tag, last).
    """
    per_row = request.segments_per_row
    if len(segments) != per_row * request.height:
        raise ValueError("segment count does not match the window")
    offset = request.x0 - 64 * request.first_column
    beats = []
    for r in range(request.height):
        row = []
        for segment in segments[r * per_row:(r + 1) * per_row]:
            row.extend(decode(segment))
        row = row[offset:offset + request.width]
        for j in range(request.beats_per_row):
            beats.append(pack_beat(row[BEAT_SAMPLES * j:BEAT_SAMPLES * (j + 1)]))
    return [(data, request.tag, n == len(beats) - 1)
            for n, data in enumerate(beats)]


def window_beats(request, frame, fetch):
    """Beats of a window whose segment data comes from fetch(address)."""
    segments = [fetch(address) for _, _, address in segment_list(request, frame)]
    return assemble(request, segments)
