"""ECO revision tests"""

import shutil

import numpy as np
import pytest

import spiht_model
from generate_cases import BANNER, CASES_DIR, build_eco_cases, check_cases, fill_slot, read_case, read_hex
from samples import lossless, prefix_mismatches, samples
from spiht_decoder import PLANE_ITEMS, decode_planes, decode_segment, decode_stream
from spiht_model import (FULL_WORDS, LANES, clamp_budget, encode_segment, encode_stream,
                         header_words, lowest_plane, strip_from_words, waiting_words)

LOW = lowest_plane()
ECO_CASES = {name: (segments, budgets, planes) for name, segments, budgets, planes in build_eco_cases()}


def held_lane(lane, words):
    held = [0] * LANES
    held[lane] = words
    return held


def received_planes(code, emitted):
    """Bits of each coded plane that the first emitted words of the segment carry."""
    planes = {}
    start = header_words()
    for lane, length in enumerate(code.written_lengths):
        size = (length + 63) // 64
        available = max(0, min(size, emitted - start))
        planes[14 - lane] = code.plane_bits[lane][:min(length, 64 * available)]
        start += size
    return planes


# Revision switch

def test_unknown_revision_is_rejected():
    strip = samples()["random"]
    with pytest.raises(ValueError):
        encode_segment(strip, revision="patched")
    with pytest.raises(ValueError):
        encode_stream([strip], [2560], revision="")
    with pytest.raises(ValueError):
        decode_segment(encode_segment(strip).words, revision="eco2")


@pytest.mark.parametrize("name", list(samples()))
def test_segment_without_fill_is_unchanged(name):
    strip = samples()[name]
    base = encode_segment(strip)
    eco = encode_segment(strip, revision="eco")
    assert eco.truncation == 0 and eco.stop_slots == [None] * LANES
    assert eco.words == base.words
    assert eco.written_lengths == base.plane_lengths


# Fill rule, worked by hand on the dense sample. Each unit of plane 14 codes
# groups of 18, 20 and six times 18 bits, 146 in all, and every lower plane
# 8 refinement bits a slot.

def test_fill_stops_every_plane_four_slots_later():
    code = encode_segment(samples()["dense"], revision="eco", held=held_lane(0, 146))

    # Word 103 ends at bit 6,592, in slot 361 (45 units of 146 bits, then 18 and 20)
    assert FULL_WORDS - 146 == 103 and 45 * 146 + 18 < 64 * 103 <= 45 * 146 + 38
    assert code.truncation == 14
    assert code.stop_slots == [365] * LANES
    assert code.written_lengths[0] == 64 * ((45 * 146 + 74 + 18) // 64)
    assert code.written_lengths[1:] == [64 * (8 * 365 // 64)] * (LANES - 1)
    assert (code.header[0] >> 4) & 0xF == 14
    lengths = [(code.header[1 + lane // 4] >> (16 * (lane % 4))) & 0xFFFF for lane in range(LANES)]
    assert lengths == code.written_lengths
    print(f"dense, lane 0 holding 146 words: stop at slot {code.stop_slots[0]}, words {code.written_words()}")


def test_fill_in_the_last_slots_is_too_late():
    strip = samples()["dense"]

    # Word 144 ends in slot 504 and stops slots 508 to 511
    early = encode_segment(strip, revision="eco", held=held_lane(0, FULL_WORDS - 144))
    assert early.truncation == 14 and early.stop_slots[0] == 508
    assert early.written_lengths[0] == 64 * ((63 * 146 + 74) // 64)

    # Word 145 ends in slot 508, so no group of the segment is left to stop
    late = encode_segment(strip, revision="eco", held=held_lane(0, FULL_WORDS - 145))
    assert late.truncation == 0 and late.stop_slots == [None] * LANES
    assert late.words == encode_segment(strip).words


def test_lane_full_at_start_is_rejected():
    with pytest.raises(ValueError):
        encode_segment(samples()["dense"], revision="eco", held=held_lane(3, FULL_WORDS))


def test_higher_fill_raises_the_plane():
    strip = samples()["dense"]

    # Lane 5 fills at word 19 in slot 151, lane 0 at word 49 in slot 171
    held = [200, 0, 0, 0, 0, 230] + [0] * (LANES - 6)
    code = encode_segment(strip, revision="eco", held=held)
    assert code.truncation == 14
    assert code.stop_slots == [175] * 5 + [155] * (LANES - 5)
    assert code.written_lengths[5] == 64 * (8 * 155 // 64)

    # The other way round, lane 0 stops lane 5 before it can fill
    held = [230, 0, 0, 0, 0, 200] + [0] * (LANES - 6)
    code = encode_segment(strip, revision="eco", held=held)
    assert code.truncation == 14
    assert len(set(code.stop_slots)) == 1


def test_fills_in_one_cycle_take_the_highest_plane():
    code = encode_segment(samples()["dense"], revision="eco", held=[0, 0, 220, 220] + [0] * (LANES - 4))
    assert code.truncation == 12
    # Lanes 2 and 3 both reach 29 words in slot 231
    assert code.stop_slots == [None, None] + [235] * (LANES - 2)


# Decoding truncated segments

@pytest.mark.parametrize("name, lane", [("random", 4), ("random_sparse", 6), ("dense", 0), ("refine", 3),
                                        ("dark", 8)])
def test_truncated_segment_round_trip(name, lane):
    strip = samples()[name]
    whole = encode_segment(strip, budget=None)

    # Fill the lane about half way through its own words
    held = held_lane(lane, FULL_WORDS - whole.plane_words()[lane] // 2)
    code = encode_segment(strip, budget=None, revision="eco", held=held)
    assert code.truncation == 14 - lane
    decoded = decode_stream(code.words, revision="eco")[0]
    print(f"{name}: plane {code.truncation} stops at slot {code.stop_slots[lane]}, "
          f"item stops {[decoded.stops[p] for p in range(code.truncation, LOW - 1, -1)]}")
    assert decoded.truncation == code.truncation
    assert prefix_mismatches(strip, decoded) == 0

    # Expect the decode of the written prefixes, and stops that step down plane by plane
    alone = decode_planes(code.top_plane, received_planes(code, len(code.words)))
    assert np.array_equal(decoded.strip, alone.strip) and np.array_equal(decoded.known, alone.known)
    stops = [decoded.stops[p] for p in range(code.truncation, LOW - 1, -1)]
    assert stops == sorted(stops, reverse=True)
    assert stops[0] < PLANE_ITEMS
    assert (decoded.known <= code.truncation).any() and (decoded.known > code.truncation).any()


def test_staggered_stops_follow_the_plane_above():
    code = encode_segment(samples()["dense"], budget=None, revision="eco", held=[200, 0, 0, 0, 0, 230] + [0] * 8)
    decoded = decode_stream(code.words, revision="eco")[0]
    assert prefix_mismatches(samples()["dense"], decoded) == 0

    # Planes 9 and below stop earlier than plane 10, whose words ran on to slot 175
    assert decoded.stops[9] < decoded.stops[10] <= decoded.stops[14]
    assert len({decoded.stops[p] for p in range(14, LOW - 1, -1)}) > 2


@pytest.mark.parametrize("budget", [40, 72, 200, 800, 1000, 1200, 2000, 2560])
def test_truncation_with_budget_cut(budget):
    strip = samples()["dense"]
    held = held_lane(0, 146)
    whole = encode_segment(strip, budget=None, revision="eco", held=held)
    code = encode_segment(strip, budget, revision="eco", held=held)

    # Expect the truncated stream cut after the budget's words, lengths as written
    sent = min(len(whole.words), clamp_budget(budget) // 8)
    assert len(code.words) == sent
    assert code.header[0] >> 16 == 8 * sent
    assert code.header[1:] == whole.header[1:]
    assert [word for _, word in code.words[1:]] == [word for _, word in whole.words[1:sent]]

    decoded = decode_stream(code.words, revision="eco")[0]
    alone = decode_planes(code.top_plane, received_planes(code, sent))
    print(f"budget {budget:>4}: {sent} words, truncation {decoded.truncation}, lowest known {decoded.known.min()}")
    assert decoded.truncation == 14
    assert prefix_mismatches(strip, decoded) == 0
    assert np.array_equal(decoded.strip, alone.strip)


def test_base_decoder_rejects_a_truncation_field():
    code = encode_segment(samples()["dense"], revision="eco", held=held_lane(0, 146))
    with pytest.raises(ValueError):
        decode_segment([word for _, word in code.words])
    assert decode_segment([word for _, word in code.words], revision="eco").truncation == 14


def test_eco_decoder_rejects_bad_truncation_headers():
    strip = samples()["dark"]
    held = held_lane(8, FULL_WORDS - encode_segment(strip).plane_words()[8] // 2)
    code = encode_segment(strip, budget=None, revision="eco", held=held)
    words = [word for _, word in code.words]
    assert code.top_plane == 9 and code.truncation == 6
    assert decode_segment(words, revision="eco").truncation == 6

    # Truncation plane above the top plane
    above = [words[0] & ~0xF0 | (11 << 4)] + words[1:]
    with pytest.raises(ValueError):
        decode_segment(above, revision="eco")

    # Truncated plane 6 with a length that is not whole words
    odd = list(words)
    odd[3] += 1
    with pytest.raises(ValueError):
        decode_segment(odd, revision="eco")


# Streams with the output held

def test_waiting_segment_keeps_its_words():
    dense = encode_segment(samples()["dense"], revision="eco")
    assert waiting_words(dense) == dense.written_words()

    # Budgets of 8 words free every lane, 9 words keep them
    assert waiting_words(encode_segment(samples()["dense"], 64, revision="eco")) == [0] * LANES
    assert waiting_words(encode_segment(samples()["dense"], 72, revision="eco")) == dense.written_words()


def test_open_output_needs_room_for_both_segments():
    random = samples()["random"]
    assert encode_stream([random, random], [2560] * 2, revision="eco", output="open") == \
        encode_stream([random, random], [2560] * 2)
    with pytest.raises(ValueError):
        encode_stream([samples()["dense"]] * 2, [2560] * 2, revision="eco", output="open")
    with pytest.raises(ValueError):
        encode_stream([random], [2560], revision="eco", output="closed")


def test_consecutive_truncations_round_trip():
    segments, budgets, planes = ECO_CASES["eco_consecutive"]
    stream = encode_stream(segments, budgets, revision="eco")
    decoded = decode_stream(stream, revision="eco")
    assert [result.truncation for result in decoded] == planes == [0, 3, 3, 3, 3]
    for index, (strip, result) in enumerate(zip(segments, decoded)):
        print(f"segment {index}: truncation {result.truncation}, lowest known plane {result.known.min()}")
        assert prefix_mismatches(strip, result) == 0
    assert np.array_equal(decoded[0].strip, lossless(segments[0], LOW))
    assert not np.array_equal(decoded[1].strip, lossless(segments[1], LOW))


# Case files

@pytest.mark.parametrize("name", list(ECO_CASES))
def test_eco_case_files(name):
    for kind in ("in", "out", "budget"):
        lines = (CASES_DIR / f"{name}.{kind}.hex").read_text().splitlines()
        assert lines[0] == BANNER
        width = {"in": 32, "out": 17, "budget": 3}[kind]
        assert all(len(line) == width for line in lines[1:])

    # Decode the expected output and compare it with the input
    segments, budgets, stream = read_case(name)
    _, _, planes = ECO_CASES[name]
    assert len(set(budgets)) == 1, "the testbench sets BUDGET once for an ECO case"
    decoded = decode_stream(stream, revision="eco")
    assert [result.truncation for result in decoded] == planes
    assert any(planes) or name == "eco_freed"
    for index, (words, result) in enumerate(zip(segments, decoded)):
        strip = strip_from_words(words)
        assert prefix_mismatches(strip, result) == 0, f"{name} segment {index}"
        if result.truncation:
            assert (result.known > LOW).any(), f"{name} segment {index} lost nothing"


def test_eco_cases_pin_the_timing(monkeypatch):
    expected = {name: read_case(name)[2] for name in ECO_CASES}

    # Move each timing constant by one and expect some case to change
    for constant, shift in (("STOP_DELAY", -1), ("STOP_DELAY", 1), ("WAITING_ITEMS", -1), ("WAITING_ITEMS", 1),
                            ("FULL_WORDS", -1), ("FULL_WORDS", 1)):
        monkeypatch.setattr(spiht_model, constant, getattr(spiht_model, constant) + shift)
        changed = [name for name, (segments, budgets, _) in ECO_CASES.items()
                   if encode_stream(segments, budgets, revision="eco") != expected[name]]
        monkeypatch.undo()
        print(f"{constant} {shift:+d}: {', '.join(changed)} change")
        assert changed, f"no ECO case depends on {constant}"


def test_late_case_fills_on_both_sides_of_the_limit():
    segments, _, planes = ECO_CASES["eco_late"]
    held = waiting_words(encode_segment(segments[0], revision="eco"))
    assert segments[3].tolist() == segments[0].tolist()
    assert [fill_slot(segments[index], 3, held[11]) for index in (1, 4)] == [507, 508]
    assert planes == [0, 3, 0, 0, 0]


def test_check_finds_a_stale_eco_file(tmp_path):
    for path in CASES_DIR.glob("eco_*.hex"):
        shutil.copy(path, tmp_path / path.name)
    assert check_cases(tmp_path, revisions=("eco",))

    # Flip one bit of an expected word
    path = tmp_path / "eco_late.out.hex"
    lines = path.read_text().splitlines()
    lines[7] = lines[7][:-1] + format(int(lines[7][-1], 16) ^ 1, "x")
    path.write_text("\n".join(lines) + "\n")
    assert not check_cases(tmp_path, revisions=("eco",))



# ECO streams of the bench's base cases

BENCH_BANNER = "// generated by tb/make_cases.py; do not edit"


def stream_of(path):
    return [(value >> 64, value & (2**64 - 1)) for value in read_hex(path)]


@pytest.mark.parametrize("path", sorted(CASES_DIR.glob("*.eco.out.hex")), ids=lambda path: path.name.split(".")[0])
def test_bench_eco_stream(path):
    name = path.name.split(".")[0]
    assert path.read_text().splitlines()[0] == BENCH_BANNER

    # Decode the ECO stream and compare it with the case's input
    words = read_hex(CASES_DIR / f"{name}.in.hex")
    segments = [words[first:first + 512] for first in range(0, len(words), 512)]
    stream = stream_of(path)
    decoded = decode_stream(stream, revision="eco")
    assert len(decoded) == len(segments)
    for index, (segment, result) in enumerate(zip(segments, decoded)):
        assert prefix_mismatches(strip_from_words(segment), result) == 0, f"{name} segment {index}"

    # Expect the base stream wherever no buffer filled
    base = CASES_DIR / f"{name}.out.hex"
    if base.is_file() and not any(result.truncation for result in decoded):
        assert stream == stream_of(base)
