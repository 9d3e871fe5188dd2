"""SPIHT stream decoder"""

from dataclasses import dataclass

import numpy as np

from spiht_model import (COLUMNS, LANES, ROWS, UNIT_LAYOUT, UNITS, ZERO_TOP_PLANE, check_revision,
                         header_words, lowest_plane)

COEFFICIENT = 0
DESCENDANTS = 1
GRANDCHILDREN = 2


def _unit_program():
    """Items of one unit in stream order as (kind, position, gate kind, gate position).

    A set is named by the unit position of its node. The gate is the D or L flag of a set,
    or None for an item that is always active.
    """
    program = []

    def coefficients(first, gate):
        for position in range(first, first + 4):
            program.append((COEFFICIENT, position) + gate)

    # Slot 0
    coefficients(0, (None, 0))
    program.append((DESCENDANTS, 1, None, 0))
    coefficients(4, (DESCENDANTS, 1))
    program.append((GRANDCHILDREN, 1, DESCENDANTS, 1))

    # Slot 1
    for root, first in ((2, 8), (3, 12)):
        program.append((DESCENDANTS, root, None, 0))
        coefficients(first, (DESCENDANTS, root))
        program.append((GRANDCHILDREN, root, DESCENDANTS, root))

    # Slots 2 to 7
    for slot in range(2, 8):
        root = 1 + (slot - 2) // 2
        for half in range(2):
            node = 4 + 2 * (slot - 2) + half
            program.append((DESCENDANTS, node, GRANDCHILDREN, root))
            coefficients(8 * slot + 4 * half, (DESCENDANTS, node))
    return program


UNIT_PROGRAM = _unit_program()
PLANE_ITEMS = UNITS * len(UNIT_PROGRAM)


class _State:
    def __init__(self, top):
        size = UNITS * 64
        self.magnitude = [0] * size
        self.sign = [0] * size
        self.significant = [False] * size
        self.known = [top + 1] * size
        self.descendants = [False] * size
        self.grandchildren = [False] * size


def _decode_plane(state, p, bits, limit):
    """Decode plane p up to item limit and return the index of the first item not decoded."""
    available = len(bits)
    read = 0
    index = 0
    flags = {DESCENDANTS: state.descendants, GRANDCHILDREN: state.grandchildren}
    for unit in range(UNITS):
        base = 64 * unit
        for kind, position, gate_kind, gate_position in UNIT_PROGRAM:
            if index >= limit:
                return index, read
            at = base + position
            active = gate_kind is None or flags[gate_kind][base + gate_position]

            # Coefficient: refinement, or significance and sign
            if kind == COEFFICIENT:
                if active and state.significant[at]:
                    if read + 1 > available:
                        return index, read
                    state.magnitude[at] |= bits[read] << p
                    read += 1
                elif active:
                    if read + 1 > available:
                        return index, read
                    if bits[read]:
                        if read + 2 > available:
                            return index, read
                        state.magnitude[at] |= 1 << p
                        state.sign[at] = bits[read + 1]
                        state.significant[at] = True
                        read += 2
                    else:
                        read += 1
                state.known[at] = p

            # Set test: D, or L once D is significant
            else:
                flag = flags[kind]
                if active and not flag[at]:
                    if read + 1 > available:
                        return index, read
                    flag[at] = bool(bits[read])
                    read += 1
            index += 1
    return index, read


@dataclass
class Decoded:
    top_plane: int
    strip: np.ndarray
    known: np.ndarray
    stops: dict
    truncation: int = 0


def decode_planes(top, planes, lanes=LANES):
    """Rebuild a segment from the received bits of each coded plane.

    planes maps a plane to the bits received for it, shorter than the coded plane when the
    plane was cut. A plane after a cut one is decoded only up to the cut plane's stop.
    known gives, per coefficient, the lowest plane whose bit the decoder knows.
    """
    low = lowest_plane(lanes)
    state = _State(top)
    stops = {}
    limit = PLANE_ITEMS
    if top == ZERO_TOP_PLANE:
        state.known = [0] * len(state.known)
    else:
        for p in range(top, low - 1, -1):
            bits = planes.get(p, [])
            limit, read = _decode_plane(state, p, bits, limit)
            stops[p] = limit
            if limit == PLANE_ITEMS and read != len(bits):
                raise ValueError(f"plane {p}: {len(bits)} bits received, {read} decoded")

    # Put the coefficients back in the strip
    strip = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    known = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    rows = UNIT_LAYOUT[:, :, 0].ravel()
    columns = UNIT_LAYOUT[:, :, 1].ravel()
    magnitude = np.array(state.magnitude, dtype=np.int64)
    sign = np.array(state.sign, dtype=np.int64)
    strip[rows, columns] = np.where(magnitude != 0, magnitude | (sign << 15), 0)
    known[rows, columns] = state.known
    return Decoded(top, strip, known, stops)


def _unpack(words, count):
    bits = []
    for word in words:
        bits.extend((word >> i) & 1 for i in range(64))
    return bits[:count]


def decode_segment(words, revision="base"):
    """Decode the output words of one segment, header first."""
    check_revision(revision)
    top = words[0] & 0xF
    truncation = (words[0] >> 4) & 0xF
    low = (words[0] >> 8) & 0xF
    emitted = (words[0] >> 16) & 0xFFFF
    lanes = 15 - low
    head = header_words(lanes)
    if emitted != 8 * len(words):
        raise ValueError(f"header gives {emitted} bytes, {8 * len(words)} received")
    lengths = [(words[1 + lane // 4] >> (16 * (lane % 4))) & 0xFFFF for lane in range(lanes)]

    # Check the truncation plane, whose planes hold whole words only
    if truncation != 0 and revision == "base":
        raise ValueError(f"truncation plane {truncation} in a base revision header")
    if truncation != 0 and (top == ZERO_TOP_PLANE or not low <= truncation <= top):
        raise ValueError(f"truncation plane {truncation} outside the coded planes {top} to {low}")
    for lane, length in enumerate(lengths):
        if 14 - lane <= truncation and length % 64 != 0:
            raise ValueError(f"plane {14 - lane} is truncated but holds {length} bits, not whole words")

    # Split the body into planes, the last one possibly cut
    planes = {}
    start = head
    for lane, length in enumerate(lengths):
        size = (length + 63) // 64
        received = words[start:start + size]
        planes[14 - lane] = _unpack(received, min(length, 64 * len(received)))
        start += size
    decoded = decode_planes(top, planes, lanes)
    decoded.truncation = truncation
    return decoded


def decode_stream(stream, revision="base"):
    """Decode (out_last, out_data) words into one result per segment."""
    results = []
    segment = []
    for last, word in stream:
        segment.append(word)
        if last:
            results.append(decode_segment(segment, revision))
            segment = []
    if segment:
        raise ValueError("stream ends without out_last")
    return results
