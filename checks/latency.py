#!/usr/bin/env python3
# Coefficient-to-packer latency

import argparse
import re
from pathlib import Path

from simulation import BUILD, ROOT, TOP, CheckError, build, main, read_lanes, run, shown, sources, step, top_file

FOLDER = BUILD / "latency"
ECO_RTL = ROOT / "build" / "eco" / "rtl"

# The count starts in the cycle in which u_tree_sequencer.advance is high, when
# the slot is read out of the word buffer or bank output register into the
# issue register and where a stall holds it. It ends in the cycle in which the
# group_valid input of gen_lane[j].u_plane_lane.gen_restructured.packer is high
# with that slot's group. Both cycles count, so the specification's pipeline
# gives 7.
LIMIT = 8
CASES = (("workload", 100, False), ("full", 20, True))
# Signals from the broadcast register to every lane
BROADCAST = ("bc_valid", "bc_slot", "bc_first", "bc_last", "bc_top", "bc_ge", "bc_mag", "bc_sign", "bc_dge", "bc_lge")


def parse(case, text, lanes, words):
    # Read the probe's report
    totals = re.search(r"^LATENCY slots (\d+) stall_cycles (\d+) held_cycles (\d+) full_cycles (\d+)$", text, re.M)
    rows = re.findall(r"^LATENCY lane (\d+) groups (\d+) min (\d+) max (\d+) at segment (\d+) unit (\d+) slot (\d+)$",
                      text, re.M)
    slots = re.findall(r"^LATENCY slot (\d) max (\d+)$", text, re.M)
    if not totals or len(rows) != lanes or len(slots) != 8:
        raise CheckError(f"{case}: latency report incomplete ({len(rows)} of {lanes} lanes, {len(slots)} of 8 slots)")
    issued, stall_cycles, held_cycles, full_cycles = (int(value) for value in totals.groups())
    if issued != words:
        raise CheckError(f"{case}: {issued} slots issued for {words} input words")

    worst = None
    for lane, groups, shortest, longest, segment, unit, slot in rows:
        if int(groups) != issued:
            raise CheckError(f"{case}: lane {lane} packed {groups} groups of {issued} slots")
        if worst is None or int(longest) > worst[0]:
            worst = (int(longest), lane, segment, unit, slot)
    shortest = min(int(row[2]) for row in rows)
    per_slot = " ".join(value for _, value in slots)
    return issued, stall_cycles, held_cycles, full_cycles, shortest, worst, per_slot


def measure(folder, replacements, revision, jobs):
    # Build the design with the probe, run both cases and judge them for the revision
    top = top_file(replacements)
    lanes = read_lanes(top)
    step(f"LANES {lanes}, from the default in {shown(top)}; judged as the {revision} revision")

    step(f"building the design with the latency probe, {jobs} jobs")
    binary, seconds = build(folder, sources(folder, replacements), lanes, True, jobs)
    step(f"  built in {seconds:.0f} s")

    misses = []
    for case, ready, full in CASES:
        text, summary = run(binary, [f"+case=tests/cases/{case}", f"+ready={ready}"], folder / f"{case}.log")
        step(f"  {case}: {summary.removeprefix('HARNESS DONE ')}")
        words = int(re.search(r"words_in (\d+)", summary).group(1))
        issued, stall_cycles, held_cycles, full_cycles, shortest, worst, per_slot = parse(case, text, lanes, words)
        longest, lane, segment, unit, slot = worst
        step(f"  {case}: {issued} slots in each of {lanes} lanes, stall high {stall_cycles} cycles, "
             f"issue held by it {held_cycles}, a lane buffer full {full_cycles}")
        step(f"  {case}: latency min {shortest}, max {longest} cycles (lane {lane}, segment {segment}, "
             f"unit {unit}, slot {slot}), max by slot 0 to 7: {per_slot}")
        # The base stalls the sequencer on a full buffer, so its full case
        # must hold issues on the stall. The ECO revision truncates instead:
        # its full case must fill a lane buffer, and the stall never rises.
        if revision == "base" and full and held_cycles == 0:
            raise CheckError(f"{case}: no issue was held by a stall, so the case did not exercise one")
        if revision == "eco" and full and full_cycles == 0:
            raise CheckError(f"{case}: no lane buffer was full, so the case did not exercise a truncation")
        if revision == "eco" and stall_cycles != 0:
            raise CheckError(f"{case}: the stall was high for {stall_cycles} cycles, "
                             "which the ECO revision never raises")
        if longest > LIMIT:
            misses.append(f"{case}: {longest} cycles in lane {lane}, segment {segment}, unit {unit}, slot {slot}")

    if misses:
        raise CheckError(f"latency above the limit of {LIMIT} cycles\n  " + "\n  ".join(misses))
    step(f"PASS: coefficient-to-packer latency within {LIMIT} cycles on every lane and slot")


def late_lanes(folder):
    # Base top with two register stages between the broadcast and the lanes
    top = ROOT / TOP
    text = top.read_text()
    start = text.index("u_plane_lane (")
    end = text.index(");", start)
    ports = text[start:end]
    stages = ["", "  // Two extra cycles in front of the lanes", "  always_ff @(posedge clk) begin"]
    declarations = []
    for name in BROADCAST:
        ports, count = re.subn(rf"\({name}\)", f"({name}_late)", ports)
        found = re.search(rf"^\s*logic(\s*\[[^\]]+\])?\s+{name};\n", text, re.M)
        if count != 1 or not found:
            raise CheckError(f"{shown(top)}: expected one {name} declaration and lane port")
        declarations.append(f"  logic{found.group(1) or ''} {name}_mid, {name}_late;")
        stages += [f"    {name}_mid <= {name};", f"    {name}_late <= {name}_mid;"]
    stages.append("  end")
    text = text[:start] + ports + text[end:]
    anchor = re.search(rf"^\s*logic(\s*\[[^\]]+\])?\s+{BROADCAST[-1]};\n", text, re.M).end()
    text = text[:anchor] + "\n".join(declarations + stages) + "\n" + text[anchor:]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "spiht_enc.sv"
    path.write_text(text)
    return [str(path)]


def eco_never_full(folder):
    # ECO top whose lanes never report a full buffer, so nothing is truncated
    files = eco_files()
    top = ECO_RTL / Path(TOP).name
    text = top.read_text()
    port = re.compile(r"\.full(\s*)\(lane_full\[lane\]\)")
    declaration = "  logic [LANES-1:0] lane_full;\n"
    if len(port.findall(text)) != 1 or text.count(declaration) != 1:
        raise CheckError(f"{shown(top)}: expected one lane_full declaration and lane port")
    text = port.sub(r".full\1()", text)
    text = text.replace(declaration, declaration + "  assign lane_full = '0;\n")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / top.name
    path.write_text(text)
    return [name for name in files if Path(name).name != top.name] + [str(path)]


def eco_files():
    files = sorted(str(path) for path in ECO_RTL.glob("*.sv"))
    if not files:
        raise CheckError(f"no ECO RTL in {shown(ECO_RTL)}: run make eco-rtl")
    return files


def selftest(jobs):
    # Each broken input must fail with its own message
    cases = (
        ("late_lanes", "base top with two more cycles in front of the lanes", "base",
         late_lanes, "latency above the limit"),
        ("eco_as_base", "ECO RTL judged as the base revision", "base",
         lambda folder: eco_files(), "no issue was held by a stall"),
        ("base_as_eco", "base RTL judged as the ECO revision", "eco",
         lambda folder: [], "which the ECO revision never raises"),
        ("eco_never_full", "ECO RTL whose lanes never report a full buffer", "eco",
         eco_never_full, "no lane buffer was full"),
    )
    wrong = []
    for name, what, revision, replacements, expected in cases:
        step(f"== {name}: {what}")
        folder = BUILD / "latency_selftest" / name
        try:
            measure(folder, replacements(folder), revision, jobs)
        except CheckError as error:
            first = str(error).splitlines()[0]
            if expected in str(error):
                step(f"  fails as expected: {first}")
                continue
            wrong.append(f"{name}: failed with '{first}', not '{expected}'")
            continue
        wrong.append(f"{name}: passed")
    if wrong:
        raise CheckError("the check did not fail as expected on every broken input\n  " + "\n  ".join(wrong))
    step(f"PASS: the latency check fails on all {len(cases)} broken inputs")


def check():
    parser = argparse.ArgumentParser(description="Measure the coefficient-to-packer latency in simulation")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the RTL file of the same name")
    parser.add_argument("--revision", choices=("base", "eco"), default="base",
                        help="judge the stall as the base (stalls on a full buffer) or the ECO (never stalls)")
    parser.add_argument("--selftest", action="store_true", help="run the check on broken inputs, each of which must fail")
    parser.add_argument("--jobs", type=int, default=4, help="build threads")
    arguments = parser.parse_args()

    if arguments.selftest:
        selftest(arguments.jobs)
    else:
        measure(FOLDER if arguments.revision == "base" else BUILD / "latency_eco",
                arguments.replace, arguments.revision, arguments.jobs)


if __name__ == "__main__":
    main(check)
