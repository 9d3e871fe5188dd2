#!/usr/bin/env python3
"""Plane word counts of a test case"""

import argparse
import sys

from generate_cases import CASES_DIR, read_case
from spiht_model import LANES, REVISIONS, clamp_budget, encode_segment, header_words, waiting_words


def plane_table(name, folder=CASES_DIR, lanes=LANES, revision="base"):
    """Return the table lines and the coded segments of case name.

    In the ECO revision each segment is coded while the one before it waits in
    the output, as the testbench runs the eco_ cases, and the table gives the
    words each lane wrote.
    """
    segments, budgets, _ = read_case(name, folder)
    planes = [14 - lane for lane in range(lanes)]
    truncated = revision == "eco"
    lines = [" ".join(["segment", " n"] + [" t"] * truncated + [f"{p:>4}" for p in planes]
                      + ["  coded", "  limit", "   sent"])]
    codes = []
    for index, (words, budget) in enumerate(zip(segments, budgets, strict=True)):
        held = waiting_words(codes[-1]) if truncated and codes else None
        code = encode_segment(words, budget, lanes, revision, held)
        counts = code.written_words()
        coded = header_words(lanes) + sum(counts)
        words_allowed = clamp_budget(budget, lanes) // 8
        lines.append(" ".join([f"{index:>7}", f"{code.top_plane:>2}"] + [f"{code.truncation:>2}"] * truncated
                              + [f"{count:>4}" for count in counts]
                              + [f"{coded:>7}", f"{words_allowed:>7}", f"{len(code.words):>7}"]))
        codes.append(code)
    return lines, codes


def main():
    parser = argparse.ArgumentParser(description="Print the words of every coded plane of a case, per segment.")
    parser.add_argument("name", nargs="?", default="workload")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="code as the base revision or as the ECO revision, which truncates on a full buffer")
    arguments = parser.parse_args()
    lines, _ = plane_table(arguments.name, revision=arguments.revision)
    print(f"{arguments.name} ({arguments.revision} revision): words per plane, "
          f"header of {header_words()} words included in coded, limit and sent")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
