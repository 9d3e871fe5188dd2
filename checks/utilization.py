#!/usr/bin/env python3
# Utilization and core outline

import argparse
import json
import re
import sys
import time

from physical import ROOT, STAGES, CheckError, database, openroad, settled, shown, step

FOLDER = ROOT / "build" / "checks" / "utilization"
# The specification (Sizes and margins) derives the outline at 46% utilization and 3:2 width to
# height. Utilization there counts standard cells and SRAMs over the core area, without taps,
# end caps, fillers and decaps.
TARGET_PCT = 46.0
TOLERANCE_POINTS = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SECONDS = 300


def dump(source, seconds):
    FOLDER.mkdir(parents=True, exist_ok=True)
    output = FOLDER / f"{source.stem}.txt"
    log = FOLDER / f"{source.stem}.log"
    output.unlink(missing_ok=True)
    step(f"openroad: {shown(source)}, log {shown(log)}")
    openroad(ROOT / "checks" / "utilization.tcl", {"UTIL_DB": str(source), "UTIL_OUTPUT": str(output)},
             log, seconds)
    if not output.is_file():
        raise CheckError(f"openroad wrote no {shown(output)}, see {shown(log)}")
    return output


def parse(path):
    boxes = {}
    masters = []
    placed = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if ended:
                raise ValueError
            if fields[:1] in (["die"], ["core"]) and len(fields) == 5:
                boxes[fields[0]] = tuple(map(float, fields[1:]))
            elif fields[:1] == ["master"] and len(fields) == 5:
                masters.append((fields[1], fields[2], int(fields[3]), float(fields[4])))
            elif fields[:1] == ["placed"] and len(fields) == 3:
                placed = (int(fields[1]), int(fields[2]))
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{shown(path)} line {number} not understood: {line[:120]}")
    if not ended:
        raise CheckError(f"{shown(path)} has no end line: the dump stopped early")
    if set(boxes) != {"die", "core"} or not masters or placed is None:
        raise CheckError(f"{shown(path)} lacks the die, the core, the masters or the placed count")
    return boxes, masters, placed


# Group masters by class
def group_of(name, kind):
    if kind == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "taps"
    if kind.startswith("ENDCAP"):
        return "end caps"
    if kind == "CORE_SPACER" or re.match(r"(FILLER|DECAP)", name):
        return "fill and decap"
    if kind.startswith("BLOCK"):
        return "macros"
    if kind.startswith("CORE"):
        return "standard cells"
    raise CheckError(f"{name} is of class {kind}: neither a standard cell, a filler, a tap nor a macro")


def check():
    parser = argparse.ArgumentParser(description="Utilization and core outline")
    parser.add_argument("odb", nargs="?", default="",
                        help="database (default: the newest of 6_final.odb, 5_route.odb, 4_cts.odb; "
                             "3_place.odb with --placed)")
    parser.add_argument("--placed", action="store_true",
                        help="a placed database, whose utilization is judged against 46%% +-1 point")
    parser.add_argument("--timeout", type=int, default=SECONDS, help=f"seconds for openroad (default {SECONDS})")
    arguments = parser.parse_args()

    # Dump the database
    source = database(arguments.odb, ("3_place.odb",) if arguments.placed else STAGES)
    settled(source)
    step(f"database {shown(source)}{', placed' if arguments.placed else ''}")
    boxes, masters, (placed, unplaced) = parse(dump(source, arguments.timeout))

    # Sum the area by group
    groups = {}
    for name, kind, count, area in masters:
        group = group_of(name, kind)
        cells, total = groups.get(group, (0, 0.0))
        groups[group] = (cells + count, total + count * area)
    step(f"instances: {placed} placed, {unplaced} not placed")
    step(f"{'group':16} {'instances':>9} {'area um2':>11}")
    for group in ("standard cells", "macros", "taps", "end caps", "fill and decap"):
        count, area = groups.get(group, (0, 0.0))
        step(f"{group:16} {count:9} {area:11.1f}")

    # Measure the die and core
    sizes = {}
    for name in ("die", "core"):
        x_min, y_min, x_max, y_max = boxes[name]
        width, height = x_max - x_min, y_max - y_min
        if width <= 0 or height <= 0:
            raise CheckError(f"the {name} is empty: {width:.3f} x {height:.3f} um")
        sizes[name] = (width, height)
        step(f"{name:5} {width:8.3f} x {height:8.3f} um, {width * height:10.1f} um2, "
             f"width to height {width / height:.4f} ({width / height / ASPECT:.4f} of 3:2)")

    # Judge the core aspect
    misses = []
    width, height = sizes["core"]
    aspect = width / height
    off = aspect / ASPECT - 1
    step(f"core aspect {aspect:.4f} against 3:2 = {ASPECT:.4f}: {100 * off:+.2f}%, "
         f"limit +-{100 * ASPECT_TOLERANCE:g}%: {'pass' if abs(off) <= ASPECT_TOLERANCE else 'FAIL'}")
    if abs(off) > ASPECT_TOLERANCE:
        misses.append(f"core width to height {aspect:.4f} is {100 * off:+.2f}% from 3:2, limit +-1%")

    # Judge the utilization
    # The 46% is judged on a placed database only, because the clock tree and hold repair add cells
    # after placement. At a later stage the figure is only reported.
    core_area = width * height
    cells = groups.get("standard cells", (0, 0.0))[1]
    macros = groups.get("macros", (0, 0.0))[1]
    taps = groups.get("taps", (0, 0.0))[1]
    if cells <= 0 or macros <= 0:
        raise CheckError("no standard cells or no macros in the database")
    utilization = 100.0 * (cells + macros) / core_area
    step(f"utilization {utilization:.2f}% = (standard cells {cells:.1f} + macros {macros:.1f} um2) "
         f"/ core {core_area:.1f} um2, the specification's definition (taps, end caps, fill and decap out)")
    step(f"  for comparison: {100.0 * (cells + macros + taps) / core_area:.2f}% with the taps "
         f"(as make check-mix counts it)")
    low, high = TARGET_PCT - TOLERANCE_POINTS, TARGET_PCT + TOLERANCE_POINTS
    if arguments.placed:
        inside = low <= utilization <= high
        step(f"placed stage: utilization {utilization:.2f}% against {TARGET_PCT:g}% +-{TOLERANCE_POINTS:g} point: "
             f"{'pass' if inside else 'FAIL'}")
        if not inside:
            misses.append(f"utilization {utilization:.2f}% at the placed stage, outside {low:g}% to {high:g}%")
    else:
        step(f"utilization limit {TARGET_PCT:g}% +-{TOLERANCE_POINTS:g} point not judged: it applies to the placed "
             f"stage only (PLACED=1), and the clock tree and hold repair add cells after placement")
        if source.name == "3_place.odb":
            step("NOTE: this is the placed database; give PLACED=1 to judge it")

    # Write the figures
    record = {"database": str(shown(source)), "placed": arguments.placed,
              "die_um": sizes["die"], "core_um": sizes["core"], "core_area_um2": core_area,
              "core_aspect": aspect, "standard_cell_area_um2": cells, "macro_area_um2": macros,
              "tap_area_um2": taps, "utilization_pct": utilization,
              "utilization_judged": arguments.placed,
              "groups": {name: {"instances": count, "area_um2": area} for name, (count, area) in groups.items()},
              "misses": misses, "verdict": "fail" if misses else "pass"}
    (FOLDER / f"{source.stem}.json").write_text(json.dumps(record, indent=2) + "\n")
    with open(FOLDER / f"{source.stem}.tsv", "w") as stream:
        stream.write("figure\tvalue\n")
        for key in ("core_area_um2", "core_aspect", "standard_cell_area_um2", "macro_area_um2",
                    "tap_area_um2", "utilization_pct"):
            stream.write(f"{key}\t{record[key]:.4f}\n")
        for name in ("die", "core"):
            stream.write(f"{name}_width_um\t{sizes[name][0]:.4f}\n{name}_height_um\t{sizes[name][1]:.4f}\n")
    step(f"figures in {shown(FOLDER / (source.stem + '.json'))} and .tsv")
    if misses:
        raise CheckError("\n  ".join(misses))
    step("PASS: core 3:2 within 1%" + (f", utilization within {low:g}% to {high:g}%" if arguments.placed else ""))


def main():
    start = time.monotonic()
    try:
        check()
    except CheckError as error:
        step(f"FAIL: {error}")
        step(f"time {time.monotonic() - start:.0f} s")
        sys.exit(1)
    step(f"time {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main()
