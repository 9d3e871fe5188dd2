#!/usr/bin/env python3
# Slack with and without the top's M7 wires

import json
import re
import sys


def load(path):
    with open(path) as file:
        report = json.load(file)
    totals = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        kind = kind.replace("output_", "")
        missed = re.search(r"(\d+) of \d+ endpoints miss, by ([\d.e-]+) ns", item["text"])
        if kind in ("setup", "hold") and missed:
            count, total = totals.get((kind, mode, corner), (0, 0.0))
            totals[kind, mode, corner] = (count + int(missed[1]), total + float(missed[2]))
    return report["figures"], totals


def main():
    base_figures, base_totals = load(sys.argv[1])
    with_figures, with_totals = load(sys.argv[2])
    print(f"{'Mode':6} {'Corner':6} {'Check':5} {'WNS base':>9} {'WNS with':>9} {'Change':>7}"
          f" {'TNS base':>9} {'TNS with':>9} {'Failing':>9}")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in base_figures or key not in with_figures:
                    sys.exit(f"{key} is missing from a report")
                before = base_figures[key] * 1000
                after = with_figures[key] * 1000
                count_before, total_before = base_totals.get((kind, mode, corner), (0, 0.0))
                count_after, total_after = with_totals.get((kind, mode, corner), (0, 0.0))
                print(f"{mode:6} {corner:6} {kind:5} {before:9.1f} {after:9.1f} {after - before:+7.1f}"
                      f" {0.0 - total_before * 1000:9.1f} {0.0 - total_after * 1000:9.1f}"
                      f" {f'{count_before}->{count_after}':>9}")


main()
