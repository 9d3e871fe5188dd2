#!/usr/bin/env python3
"""Broken design copies that the bench must catch"""

import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "tbwork" / "bad"
ECO_PATCH = ROOT / "eco" / "truncation.patch"


def step(message):
    print(message, flush=True)


def replace(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        raise RuntimeError(f"{path.name}: expected one '{old}'")
    path.write_text(text.replace(old, new))


def sequencer_window(rtl):
    # Fire a level-2 load in every step past the last, as the mutant of line 210 does
    replace(rtl / "tree_sequencer.sv", "      default: group_fire = 1'b0;", "      default: group_fire = 1'b1;")


def packer_extra_word(plane):
    # Flush a zero word after a segment that ends on a word boundary, in one lane
    def apply(rtl):
        replace(rtl / "lane_packer.sv", "module lane_packer (", "module lane_packer #(\n  parameter bit BROKEN = 1'b0\n) (")
        replace(rtl / "lane_packer.sv", "assign partial_later = segment_end & carry & remainder;",
                "assign partial_later = segment_end & carry & (remainder | BROKEN);")
        replace(rtl / "plane_lane.sv", "    lane_packer packer (", f"    lane_packer #(.BROKEN(PLANE == {plane})) packer (")
    return apply


def eco_stall_kept(rtl):
    # Stall on a full buffer as well as truncating
    replace(rtl / "spiht_enc.sv", "  always_ff @(posedge clk) begin\n    stall <= 1'b0;\n  end",
            "  always_ff @(posedge clk) begin\n    stall <= |lane_full;\n  end")


def eco_plane_kept(rtl):
    # Keep the live truncation plane through a core reset
    replace(rtl / "spiht_enc.sv", "if (core_reset || lane_seg_done[0]) begin", "if (lane_seg_done[0]) begin")


# Name, what is broken, revision, change, runs that must fail, and the text of their failure
CASES = [
    ("sequencer_window", "level-2 load window one step wider (tree_sequencer.sv line 210)", "base",
     sequencer_window, ["zero_stall", "dense_stall", "full"], "timing:"),
    ("packer_extra_word_plane6", "extra zero word after a word-aligned segment end, plane 6 (lane_packer.sv line 60)",
     "base", packer_extra_word(6), ["full"], "timing:"),
    ("packer_extra_word_plane1", "the same in plane 1", "base", packer_extra_word(1), ["full"], "timing:"),
    ("eco_stall_kept", "eco revision that still stalls on a full buffer", "eco", eco_stall_kept,
     ["dense_stall", "full"], "before both bank pairs were full"),
    ("eco_plane_kept", "eco revision whose truncation plane survives a core reset", "eco", eco_plane_kept,
     ["reset_core"], "output:"),
]


def copy_rtl(folder, revision):
    # Copy rtl/, with the eco patch applied for the eco revision
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if revision == "eco":
        if not ECO_PATCH.is_file():
            raise RuntimeError(f"{ECO_PATCH.relative_to(ROOT)} is missing")
        result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(ECO_PATCH)],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"the eco patch does not apply: {result.stdout.strip()}")
    return folder / "rtl"


def main():
    start = time.monotonic()
    missed = []
    for name, broken, revision, change, runs, expect in CASES:
        step(f"{name}: {broken}")
        try:
            rtl = copy_rtl(WORK / name, revision)
            change(rtl)
        except RuntimeError as error:
            step(f"  cannot make the copy: {error}")
            missed.append(name)
            continue
        command = [sys.executable, str(ROOT / "tb" / "bench_runs.py"), "run", "--revision", revision, "--rtl", str(rtl),
                   "--name", f"bad_{name}", "--expect-fail", expect, "--runs", *runs]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if line.startswith("  +test="):
                step(line)
        if result.returncode != 0:
            step(f"  {result.stdout.strip().splitlines()[-2] if result.stdout.strip() else result.stderr.strip()}")
            missed.append(name)
    if missed:
        step(f"FAIL: not caught: {', '.join(missed)}")
    else:
        step(f"PASS: the bench catches all {len(CASES)} broken copies")
    step(f"time {time.monotonic() - start:.0f} s")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
