#!/usr/bin/env python3
# Port trace of the truncation ECO, restructured against reference packer

import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))

import trace_compare  # noqa: E402
from simulation import CheckError, build, main, read_lanes, run, shown, sources, step, top_file  # noqa: E402

FOLDER = ROOT / "build" / "eco" / "trace"
LFSR_SEED = 0xACE1
CEILING_BYTES = 2560

# Case, out_ready percentage, and whether a plane must be cut
CASES = (("workload", 100, False), ("full", 20, True), ("eco_full", 20, True))


def patched_files(folder):
    # Take every file of the ECO copy that differs from its namesake in rtl/
    if not folder.is_dir():
        raise CheckError(f"{shown(folder)} is missing, run make eco-rtl first")
    changed = []
    for path in sorted(folder.glob("*.sv")):
        base = ROOT / "rtl" / path.name
        if not base.is_file():
            raise CheckError(f"{shown(path)} has no namesake in rtl/")
        if path.read_bytes() != base.read_bytes():
            changed.append(path)
    if not changed:
        raise CheckError(f"no file in {shown(folder)} differs from rtl/, so the patch is not applied")
    return changed


def transfers(text, ready):
    # Rebuild out_ready from the harness LFSR and keep the words taken
    threshold = (ready * 256 + 50) // 100
    lfsr = LFSR_SEED
    out_ready = False
    expected_cycle = 0
    words = []
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "T" or fields[1] == "cycle":
            continue
        cycle = int(fields[1])
        if cycle != expected_cycle:
            raise CheckError(f"trace jumps from cycle {expected_cycle - 1} to {cycle}")
        expected_cycle += 1
        if fields[3] == "1" and out_ready:
            words.append((fields[4] == "1", int(fields[5], 16)))
        feedback = ((lfsr >> 15) ^ (lfsr >> 13) ^ (lfsr >> 12) ^ (lfsr >> 10)) & 1
        lfsr = ((lfsr << 1) | feedback) & 0xFFFF
        out_ready = (lfsr & 0xFF) < threshold
    return words


def segments(words):
    # Split the stream at out_last
    found = []
    current = []
    for last, data in words:
        current.append(data)
        if last:
            found.append(current)
            current = []
    if current:
        raise CheckError(f"stream ends with {len(current)} words after the last out_last")
    return found


def read_budget(case):
    # Take the first budget, which the harness writes once
    for line in (ROOT / "tests" / "cases" / f"{case}.budget.hex").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            return int(line, 16)
    raise CheckError(f"{case}.budget.hex holds no budget")


def check_headers(case, text, ready, must_cut):
    # Hold every header to the words sent and collect the truncation planes
    budget = read_budget(case)
    planes = []
    for index, words in enumerate(segments(transfers(text, ready))):
        head = words[0]
        top = head & 0xF
        truncation = (head >> 4) & 0xF
        low = (head >> 8) & 0xF
        emitted = (head >> 16) & 0xFFFF
        lanes = 15 - low
        header = 1 + (lanes + 3) // 4
        if len(words) < header:
            raise CheckError(f"{case} segment {index}: {len(words)} words, shorter than the header")
        if emitted != 8 * len(words):
            raise CheckError(f"{case} segment {index}: header gives {emitted} bytes, {8 * len(words)} sent")
        if truncation and not (top != 15 and low <= truncation <= top):
            raise CheckError(f"{case} segment {index}: truncation plane {truncation} outside planes "
                             f"{top} to {low}")

        # A stopped plane keeps whole words only
        lengths = [(words[1 + lane // 4] >> (16 * (lane % 4))) & 0xFFFF for lane in range(lanes)]
        for lane, length in enumerate(lengths):
            if truncation and 14 - lane <= truncation and length % 64:
                raise CheckError(f"{case} segment {index}: plane {14 - lane} is stopped at plane "
                                 f"{truncation} but has {length} bits, not whole words")

        # The recorded lengths and the budget together give the words sent
        whole = header + sum((length + 63) // 64 for length in lengths)
        limit = min(max(budget, 8 * header), CEILING_BYTES) // 8
        if len(words) != min(whole, limit):
            raise CheckError(f"{case} segment {index}: {len(words)} words sent, lengths give {whole} "
                             f"and the budget {limit}")
        planes.append(truncation)

    cut = [plane for plane in planes if plane]
    step(f"  {case}: {len(planes)} segments, truncation planes {' '.join(str(plane) for plane in planes)}")
    if must_cut and not cut:
        raise CheckError(f"{case}: no segment was cut, so the case fills no buffer")
    if not must_cut and cut:
        raise CheckError(f"{case}: {len(cut)} segments cut, none expected")


def check():
    parser = argparse.ArgumentParser(description="Compare the packers' port traces in the ECO revision")
    parser.add_argument("--rtl", type=Path, default=ROOT / "build" / "eco" / "rtl",
                        help="patched copy of rtl/")
    parser.add_argument("--jobs", type=int, default=4, help="threads for the two builds together")
    arguments = parser.parse_args()

    changed = patched_files(arguments.rtl.resolve())
    step(f"ECO files: {' '.join(path.name for path in changed)}")
    top = top_file(changed)
    lanes = read_lanes(top)
    step(f"LANES {lanes}, from the default in {shown(top)}")

    # Build both designs from the patched files
    jobs = max(1, arguments.jobs // 2)
    variants = {
        "restructured": sources(FOLDER / "restructured", changed),
        "reference": sources(FOLDER / "reference", changed, reference=True),
    }
    step(f"building the restructured and reference designs, {jobs} jobs each")
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(build, FOLDER / name, files, lanes, False, jobs)
                   for name, files in variants.items()}
        binaries = {}
        for name, future in futures.items():
            binaries[name], seconds = future.result()
            step(f"  {name} built in {seconds:.0f} s")
    trace_compare.FOLDER = FOLDER
    trace_compare.confirm_packers()

    # Run each case on both, compare, then read the headers
    for case, ready, must_cut in CASES:
        plusargs = [f"+case=tests/cases/{case}", f"+ready={ready}", "+trace"]
        traces = {}
        for name, binary in binaries.items():
            text, summary = run(binary, plusargs, FOLDER / name / f"{case}.trace")
            traces[name] = text
            step(f"  {case} on {name}: {summary.removeprefix('HARNESS DONE ')}")
        cycles = trace_compare.compare(case, traces["restructured"], traces["reference"])
        step(f"{case}: {cycles} cycles, port traces equal (out_ready {ready}%)")
        check_headers(case, traces["reference"], ready, must_cut)

    step("PASS: in the ECO revision the restructured packer reproduces the reference port trace")


if __name__ == "__main__":
    main(check)
