"""SPIHT encoder reference model"""

from dataclasses import dataclass

import numpy as np

LANES = 14
CEILING_BYTES = 2560
ROWS = 8
COLUMNS = 512
SEGMENT_WORDS = 512
UNITS = 64
SLOTS = 8 * UNITS
ZERO_TOP_PLANE = 15
REVISIONS = ("base", "eco")

# A lane is full with fewer than 8 of its 256 buffer words free
FULL_WORDS = 249

# Cycles from the flush that fills a buffer to the first group whose words are dropped
STOP_DELAY = 4

# Items of a waiting segment that the concatenator issues while out_ready is low:
# six in the output queue, one in the output register and one in its skid register
WAITING_ITEMS = 8


def lowest_plane(lanes=LANES):
    return 15 - lanes


def header_words(lanes=LANES):
    return 1 + (lanes + 3) // 4


def clamp_budget(raw, lanes=LANES):
    return min(max(raw & 0xFFF, 8 * header_words(lanes)), CEILING_BYTES)


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision must be one of {', '.join(REVISIONS)}, got {revision!r}")
    return revision


# Input words and strip layout

def strip_from_words(words):
    if len(words) != SEGMENT_WORDS:
        raise ValueError(f"a segment is {SEGMENT_WORDS} words, got {len(words)}")
    strip = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    for index, word in enumerate(words):
        row, word_in_row = divmod(index, COLUMNS // 8)
        for i in range(8):
            strip[row, 8 * word_in_row + i] = (word >> (16 * i)) & 0xFFFF
    return strip


def words_from_strip(strip):
    strip = np.asarray(strip, dtype=np.int64)
    words = []
    for row in range(ROWS):
        for column in range(0, COLUMNS, 8):
            word = 0
            for i in range(8):
                word |= int(strip[row, column + i]) << (16 * i)
            words.append(word)
    return words


def as_strip(segment):
    """Accept an 8 x 512 strip, 4,096 raster coefficients or 512 input words."""
    if isinstance(segment, np.ndarray) and segment.shape == (ROWS, COLUMNS):
        strip = segment.astype(np.int64)
    elif len(segment) == SEGMENT_WORDS:
        strip = strip_from_words([int(word) for word in segment])
    elif len(segment) == ROWS * COLUMNS:
        strip = np.asarray(segment, dtype=np.int64).reshape(ROWS, COLUMNS)
    else:
        raise ValueError("segment must be 8 x 512 coefficients or 512 words")
    if strip.min() < 0 or strip.max() > 0xFFFF:
        raise ValueError("coefficients are 16-bit sign-magnitude")
    return strip


# Issue slots

def _unit_positions(g):
    h = 2 * g
    k = 4 * g
    slots = [
        [(0, g), (0, 64 + g), (1, g), (1, 64 + g),
         (0, 128 + h), (0, 129 + h), (1, 128 + h), (1, 129 + h)],
        [(2, h), (2, h + 1), (3, h), (3, h + 1),
         (2, 128 + h), (2, 129 + h), (3, 128 + h), (3, 129 + h)],
    ]

    # Add level-1 slots, HL1 then LH1 then HH1, two row pairs each
    for first_row, first_column in ((0, 256), (4, 0), (4, 256)):
        for pair in range(2):
            top = first_row + 2 * pair
            column = first_column + k
            slots.append([(top, column), (top, column + 1), (top + 1, column), (top + 1, column + 1),
                          (top, column + 2), (top, column + 3), (top + 1, column + 2), (top + 1, column + 3)])
    return [position for slot in slots for position in slot]


def unit_layout():
    """Strip row and column of position 8 * slot + i of every unit, shape (64, 64, 2)."""
    return np.array([_unit_positions(g) for g in range(UNITS)], dtype=np.int64)


UNIT_LAYOUT = unit_layout()


def issue_order(strip):
    """Regroup a strip as (unit, position) with position = 8 * slot + i."""
    return strip[UNIT_LAYOUT[:, :, 0], UNIT_LAYOUT[:, :, 1]]


# Plane coding

def _ge(value, q):
    # S(x, 15) is false because magnitudes and their ORs have 15 bits
    return (value >> q) != 0


def _or(magnitude, first, last):
    return np.bitwise_or.reduce(magnitude[:, first:last], axis=1)


def _coefficient(magnitude, sign, reached, p):
    refine = reached & _ge(magnitude, p + 1)
    test = reached & ~_ge(magnitude, p + 1)
    significant = _ge(magnitude, p)
    count = refine.astype(np.int64) + test * (1 + significant)
    first = np.where(refine, (magnitude >> p) & 1, significant)
    return count, first, sign


def _set_test(value, active, p):
    count = (active & ~_ge(value, p + 1)).astype(np.int64)
    return count, _ge(value, p).astype(np.int64), np.zeros_like(count)


def code_plane(magnitude, sign, p):
    """Return the bits of plane p in stream order and the group sizes as (64 units, 8 slots)."""
    always = np.ones(UNITS, dtype=bool)

    def coefficients(first, reached):
        return [_coefficient(magnitude[:, i], sign[:, i], reached, p) for i in range(first, first + 4)]

    # Form the root L and D ORs
    level1_or = [_or(magnitude, 16 + 16 * t, 32 + 16 * t) for t in range(3)]
    hl3_d = level1_or[0] | _or(magnitude, 4, 8)
    lh3_d = level1_or[1] | _or(magnitude, 8, 12)
    hh3_d = level1_or[2] | _or(magnitude, 12, 16)

    # Slot 0
    slots = [
        coefficients(0, always)
        + [_set_test(hl3_d, always, p)]
        + coefficients(4, _ge(hl3_d, p))
        + [_set_test(level1_or[0], _ge(hl3_d, p), p)]
    ]

    # Slot 1
    slots.append(
        [_set_test(lh3_d, always, p)]
        + coefficients(8, _ge(lh3_d, p))
        + [_set_test(level1_or[1], _ge(lh3_d, p), p)]
        + [_set_test(hh3_d, always, p)]
        + coefficients(12, _ge(hh3_d, p))
        + [_set_test(level1_or[2], _ge(hh3_d, p), p)]
    )

    # Slots 2 to 7
    for slot in range(2, 8):
        root_l = level1_or[(slot - 2) // 2]
        a_d = _or(magnitude, 8 * slot, 8 * slot + 4)
        b_d = _or(magnitude, 8 * slot + 4, 8 * slot + 8)
        slots.append(
            [_set_test(a_d, _ge(root_l, p), p)]
            + coefficients(8 * slot, _ge(a_d, p))
            + [_set_test(b_d, _ge(root_l, p), p)]
            + coefficients(8 * slot + 4, _ge(b_d, p))
        )

    # Lay out items as (unit, item, bit) and keep the emitted bits
    items = [item for slot in slots for item in slot]
    count = np.stack([item[0] for item in items], axis=1)
    bits = np.stack([np.stack([item[1], item[2]], axis=1) for item in items], axis=1)
    emitted = np.arange(2)[None, None, :] < count[:, :, None]
    plane = bits[emitted].astype(np.uint8)

    # Sum item counts per slot
    group_sizes = np.zeros((UNITS, 8), dtype=np.int64)
    first = 0
    for slot, slot_items in enumerate(slots):
        group_sizes[:, slot] = count[:, first:first + len(slot_items)].sum(axis=1)
        first += len(slot_items)
    return plane, group_sizes


def top_plane(strip):
    combined = int(np.bitwise_or.reduce((strip & 0x7FFF).ravel()))
    if combined == 0:
        return ZERO_TOP_PLANE
    return combined.bit_length() - 1


# Stream format

def pack_bits(bits):
    """Pack bits into 64-bit words, first bit in bit 0, last word padded with zeros."""
    count = len(bits)
    padded = np.zeros(64 * ((count + 63) // 64), dtype=np.uint8)
    padded[:count] = bits
    return [int(word) for word in np.packbits(padded, bitorder="little").view("<u8")]


def header(top, lengths, emitted_words, lanes=LANES, truncation=0):
    words = [0] * header_words(lanes)
    words[0] = top | (truncation << 4) | (lowest_plane(lanes) << 8) | ((8 * emitted_words) << 16)
    for lane, length in enumerate(lengths):
        words[1 + lane // 4] |= length << (16 * (lane % 4))
    return words


@dataclass
class SegmentCode:
    top_plane: int
    lanes: int
    budget: int
    plane_bits: list
    plane_lengths: list
    group_sizes: list
    header: list
    words: list
    revision: str = "base"
    truncation: int = 0
    stop_slots: list = None
    written_lengths: list = None

    def plane_words(self):
        return [(length + 63) // 64 for length in self.plane_lengths]

    def written_words(self):
        return [(length + 63) // 64 for length in self.written_lengths]


# Buffer-full truncation

def fill_stops(group_sizes, lengths, held, lanes=LANES):
    """Return the truncation plane and, per lane, the first slot whose words are dropped.

    held gives the words of earlier segments that stay in each buffer while the
    segment is coded. A lane fills at the full-word flush that brings its used
    words to FULL_WORDS, and that plane and every lower one drop their words from
    STOP_DELAY slots later. A fill too late for that leaves the segment whole.
    """
    sizes = np.asarray(group_sizes, dtype=np.int64).reshape(lanes, SLOTS)
    cumulative = np.cumsum(sizes, axis=1)

    # Find the slot of each lane's filling flush. A partial last word is flushed
    # in slot 511 or after it, too late to stop a group, so only whole words count.
    fills = []
    for lane in range(lanes):
        needed = FULL_WORDS - held[lane]
        if needed < 1:
            raise ValueError(f"lane {lane} holds {held[lane]} words, full before its segment starts")
        if needed <= lengths[lane] // 64:
            fills.append((int(np.argmax(cumulative[lane] >= 64 * needed)), lane))

    # Apply the fills in order, the highest plane first within a slot
    plane = 0
    stops = [None] * lanes
    for slot, lane in sorted(fills):

        # Skip a lane that a higher plane stopped before it could fill
        if stops[lane] is not None and slot >= stops[lane]:
            continue
        first = slot + STOP_DELAY
        if first >= SLOTS:
            continue
        for lower in range(lane, lanes):
            if stops[lower] is None:
                stops[lower] = first
        plane = max(plane, 14 - lane)
    return plane, stops


def written_length(group_sizes, stop):
    """Bits a stopped lane wrote: the whole words flushed before its stop slot."""
    return 64 * (int(np.sum(group_sizes[:stop])) // 64)


def encode_segment(segment, budget=CEILING_BYTES, lanes=LANES, revision="base", held=None):
    """Code one segment. budget=None sends every coded word, which the block itself never does.

    held, in the ECO revision only, gives the words of earlier segments that stay
    in each lane's buffer while this segment is coded. The base revision stalls
    instead of truncating, so its stream never depends on it.
    """
    check_revision(revision)
    strip = as_strip(segment)
    magnitude = issue_order(strip & 0x7FFF)
    sign = issue_order(strip >> 15)
    top = top_plane(strip)

    # Code every lane at or below the top plane
    plane_bits = []
    group_sizes = []
    for lane in range(lanes):
        p = 14 - lane
        if top != ZERO_TOP_PLANE and p <= top:
            bits, sizes = code_plane(magnitude, sign, p)
        else:
            bits, sizes = np.zeros(0, dtype=np.uint8), np.zeros((UNITS, 8), dtype=np.int64)
        plane_bits.append([int(bit) for bit in bits])
        group_sizes.append([int(size) for size in sizes.ravel()])
    lengths = [len(bits) for bits in plane_bits]

    # Drop the words written after a buffer fill
    truncation = 0
    stops = [None] * lanes
    written = list(lengths)
    if revision == "eco":
        truncation, stops = fill_stops(group_sizes, lengths, held if held is not None else [0] * lanes, lanes)
        for lane, stop in enumerate(stops):
            if stop is not None:
                written[lane] = written_length(group_sizes[lane], stop)

    # Concatenate planes from the top down and cut at the budget
    body = [word for bits, length in zip(plane_bits, written) for word in pack_bits(bits[:length])]
    total = header_words(lanes) + len(body)
    if budget is None:
        clamped = None
        emitted = total
    else:
        clamped = clamp_budget(budget, lanes)
        emitted = min(total, clamped // 8)
    head = header(top, written, emitted, lanes, truncation)
    data = (head + body)[:emitted]
    words = [(int(index == emitted - 1), word) for index, word in enumerate(data)]
    return SegmentCode(top, lanes, clamped, plane_bits, lengths, group_sizes, head, words,
                       revision, truncation, stops, written)


def waiting_words(code):
    """Words of a segment that stay in each buffer while it waits with out_ready low.

    The concatenator issues WAITING_ITEMS items of the waiting segment, header
    first, and frees a lane once its last word is issued, or every lane once the
    segment's last word is.
    """
    words = code.written_words()
    if len(code.words) <= WAITING_ITEMS:
        return [0] * code.lanes
    held = []
    issued = header_words(code.lanes)
    for count in words:
        issued += count
        held.append(0 if issued <= WAITING_ITEMS else count)
    return held


def encode_stream(segments, budgets, lanes=LANES, revision="base", output="held"):
    """Code segments back to back and return the output link's (out_last, out_data) words.

    In the ECO revision the stream depends on how long the framer holds
    out_ready low. With output="held", every segment is coded while the one
    before it waits whole in the output, out_ready low. With output="open", the
    segments must be small enough that no buffer can fill whatever the output
    does, or a ValueError is raised.
    """
    check_revision(revision)
    if output not in ("held", "open"):
        raise ValueError(f"output must be held or open, got {output!r}")
    stream = []
    previous = None
    for index, (segment, budget) in enumerate(zip(segments, budgets, strict=True)):
        held = [0] * lanes
        if revision == "eco" and previous is not None:
            held = waiting_words(previous) if output == "held" else previous.written_words()
        code = encode_segment(segment, budget, lanes, revision, held)

        # Without a held output, only a segment that cannot fill a lane has one known stream
        if revision == "eco" and output == "open":
            for lane, (before, count) in enumerate(zip(held, code.plane_words())):
                if before + count >= FULL_WORDS:
                    raise ValueError(f"segment {index} can fill lane {lane} ({before} + {count} words), "
                                     "so its stream depends on the output timing")
        stream.extend(code.words)
        previous = code
    return stream
