#!/usr/bin/env python3
# ECO disturbance check

import argparse
import sys

KINDS = ("added", "removed", "resized", "moved")


def main():
    parser = argparse.ArgumentParser(description="Check the ECO stage's cell counts against the limit.")
    parser.add_argument("counts", help="8_eco_cells.txt of the eco variant")
    parser.add_argument("--limit", type=int, required=True)
    arguments = parser.parse_args()

    # Read every kind, and refuse a file that lacks one
    print(f"check-eco-cells: reading {arguments.counts}")
    try:
        lines = open(arguments.counts).read().split("\n")
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    counts = {}
    for line in lines:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in KINDS + ("total",) or not fields[1].isdigit():
            print(f"FAIL: unreadable line '{line}'")
            return 1
        counts[fields[0]] = int(fields[1])
    missing = [kind for kind in KINDS + ("total",) if kind not in counts]
    if missing:
        print(f"FAIL: no count of {', '.join(missing)}")
        return 1
    total = sum(counts[kind] for kind in KINDS)
    if total != counts["total"]:
        print(f"FAIL: the kinds add up to {total}, the file says {counts['total']}")
        return 1

    # Judge the total
    for kind in KINDS:
        print(f"  {kind:8} {counts[kind]}")
    if total > arguments.limit:
        print(f"FAIL: {total} cells disturbed, over the limit of {arguments.limit}")
        return 1
    print(f"PASS: {total} cells disturbed, within the limit of {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
