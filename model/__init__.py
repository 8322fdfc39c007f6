# ============================================================================
# __init__.py : Gwalior-RFD reference model
# ============================================================================

from .segment import decode, encode, smooth_row
from .window import (Frame, Request, assemble, release_ready, segment_list,
                     window_beats)

__all__ = ["decode", "encode", "smooth_row", "Frame", "Request", "assemble",
           "release_ready", "segment_list", "window_beats"]
