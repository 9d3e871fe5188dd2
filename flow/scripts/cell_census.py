#!/usr/bin/env python3
# Cell census by stage
#
# Run under `openroad -python`. Counts the cells of each database by the
# prefix the flow's steps give their names, with area, so that the cells
# that each stage added can be told apart. Fill, decap and tap cells are
# left out of the totals.
#   openroad -python -exit cell_census.py LABEL=DB...

import re
import sys

import odb

GROUPS = [
    ("hold", re.compile(r"^hold\d")),
    ("clock repair", re.compile(r"^clkbuf_repair_")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|delaybuf_)")),
    ("rebuffer", re.compile(r"^rebuffer\d")),
    ("split", re.compile(r"^split\d")),
    ("repair design", re.compile(r"^(max_length|max_cap|max_slew|wire)\d")),
    ("input/output buffer", re.compile(r"^(input|output)\d")),
    ("scan", re.compile(r"^(scan_|lockup)")),
]
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def census(db_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    counts = {name: 0 for name, _ in GROUPS}
    counts["other"] = 0
    area = 0.0
    total = 0
    hold_masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if SKIPPED.match(master.getName()):
            continue
        total += 1
        if not master.isBlock():
            area += master.getWidth() * master.getHeight() / dbu / dbu
        for name, pattern in GROUPS:
            if pattern.match(inst.getName()):
                counts[name] += 1
                if name == "hold":
                    key = re.sub(r"_ASAP7_75t_\w+$", "", master.getName())
                    hold_masters[key] = hold_masters.get(key, 0) + 1
                break
        else:
            counts["other"] += 1
    chains = hold_chains(block)
    database.destroy(database)
    return total, area, counts, hold_masters, chains


# Count the hold chains: runs of hold cells, each driving the next
def hold_chains(block):
    pattern = dict(GROUPS)["hold"]
    heads = 0
    for inst in block.getInsts():
        if not pattern.match(inst.getName()):
            continue
        driver_is_hold = False
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            for other in iterm.getNet().getITerms():
                if other.isOutputSignal() and pattern.match(other.getInst().getName()):
                    driver_is_hold = True
        if not driver_is_hold:
            heads += 1
    return heads


def main():
    entries = [item.split("=", 1) for item in sys.argv[1:]]
    if not entries or any(len(entry) != 2 for entry in entries):
        sys.exit("usage: cell_census.py LABEL=DB...")
    rows = []
    for label, path in entries:
        print(f"progress: reading {path}", flush=True)
        rows.append((label,) + census(path))
    names = [name for name, _ in GROUPS] + ["other"]
    print("stage\tcells\tstd_area_um2\t" + "\t".join(names) + "\thold_chains\thold_masters")
    for label, total, area, counts, masters, chains in rows:
        mix = " ".join(f"{key}:{value}" for key, value in sorted(masters.items()))
        print(f"{label}\t{total}\t{area:.1f}\t" + "\t".join(str(counts[name]) for name in names)
              + f"\t{chains}\t{mix}")


if __name__ == "__main__":
    main()
