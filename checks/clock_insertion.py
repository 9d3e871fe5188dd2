#!/usr/bin/env python3
# Clock insertion at the port registers

import argparse
import json
import os
import statistics
import sys
import time
from pathlib import Path

from physical import ROOT, CheckError, database, flow_variables, openroad, settled, shown, step

FOLDER = ROOT / "build" / "checks" / "clock_insertion"
SDC = ROOT / "constraints" / "func.sdc"
CLOCKS = ("clk", "aclk")
# Leave out the resets, which enter synchronizers, and the scan ports, which carry no data.
HELD = ("rst_n", "aresetn", "scan_en", "scan_in*", "scan_out*")
# Limit of the integration notes (Clocks) on the two trees' balance
LIMIT_PS = 20.0
# Budgets of the specification (Clock tree) at each corner
SKEW_BUDGET_PS = {"slow": 120.0, "fast": 90.0}
INSERTION_BUDGET_PS = {"slow": 450.0, "fast": 300.0}
MEMORY_OFFSET_BUDGET_PS = 75.0
SECONDS = 1800


# Read the divider from the SPEF header, because the signoff run writes '|' for a flat layout
def spef_divider(path):
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            if line.startswith("*DIVIDER"):
                fields = line.split()
                if len(fields) == 2 and len(fields[1]) == 1:
                    return fields[1]
                break
            if line.startswith("*D_NET") or number > 200:
                break
    raise CheckError(f"{shown(path)} has no *DIVIDER line in its header: not a SPEF")


def dump(source, spef, seconds):
    FOLDER.mkdir(parents=True, exist_ok=True)
    output = FOLDER / f"{source.stem}.txt"
    log = FOLDER / f"{source.stem}.log"
    output.unlink(missing_ok=True)

    # Ask the flow for corners and RC
    step("asking the flow for its corners, Liberty files and wire RC")
    flow = flow_variables(["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "SET_RC_TCL"])
    corners = flow["CORNERS"]
    env = {"CLOCK_DB": str(source), "CLOCK_CORNERS": " ".join(corners), "CLOCK_SDC": str(SDC),
           "CLOCK_RC": flow["SET_RC_TCL"][0], "CLOCK_SPEF": str(spef) if spef else "",
           "CLOCK_DIVIDER": spef_divider(spef) if spef else "/", "CLOCK_HELD": " ".join(HELD),
           "CLOCK_OUTPUT": str(output)}

    # Collect each corner's Liberty files
    for corner in corners:
        key = f"{corner.upper()}_LIB_FILES"
        if key not in flow:
            flow.update(flow_variables([key]))
        missing = [name for name in flow[key] if not Path(name).is_file()]
        if missing:
            raise CheckError(f"Liberty files of corner {corner} missing: {', '.join(missing)}")
        step(f"corner {corner}: {len(flow[key])} Liberty files")
        env[f"CLOCK_LIBS_{corner.upper()}"] = " ".join(flow[key])

    # Dump the database
    step(f"openroad: {shown(source)}, {'SPEF ' + str(shown(spef)) if spef else 'placement estimate'}, log {shown(log)}")
    openroad(ROOT / "checks" / "clock_insertion.tcl", env, log, seconds)
    if not output.is_file():
        raise CheckError(f"openroad wrote no {shown(output)}, see {shown(log)}")
    return output, corners


def parse(path):
    facts = {"corners": [], "parasitics": None, "clocks": {}, "buffers": None, "ports": {},
             "registers": {}, "clears": [], "feeds": {}, "arrivals": {}, "gates": {}, "memories": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        try:
            ended = understood(facts, line.split(), ended)
        except (ValueError, IndexError):
            ended = None
        if ended is None:
            raise CheckError(f"{shown(path)} line {number} not understood: {line[:120]}")
    if not ended:
        raise CheckError(f"{shown(path)} has no end line: the dump stopped early")
    if facts["parasitics"] is None or facts["buffers"] is None or not facts["corners"]:
        raise CheckError(f"{shown(path)} lacks its corners, parasitics or clock buffer count")
    return facts


# Parse one dump line
# It returns True after the end line and None for a line not understood.
def understood(facts, fields, ended):
    tag = fields[0] if fields else ""
    if ended:
        return None
    if tag == "corner" and len(fields) == 2:
        facts["corners"].append(fields[1])
    elif tag == "parasitics" and fields[1:2] == ["spef"] and len(fields) == 3:
        facts["parasitics"] = f"SPEF {fields[2]}"
    elif tag == "parasitics" and fields[1:] == ["placement"]:
        facts["parasitics"] = "placement estimate (estimate_parasitics -placement)"
    elif tag == "clock" and len(fields) == 3:
        facts["clocks"][fields[1]] = float(fields[2])
    elif tag == "clock_buffers" and len(fields) == 2:
        facts["buffers"] = int(fields[1])
    elif tag == "port" and len(fields) == 3 and fields[1] in ("input", "output", "held", "clock"):
        facts["ports"].setdefault(fields[1], []).append(fields[2])
    elif tag == "port_register" and len(fields) == 5 and fields[1] in ("input", "output") \
            and fields[4] in ("0", "1"):
        entry = facts["registers"].setdefault(fields[2], {"sides": set(), "master": fields[3],
                                                          "macro": fields[4] == "1"})
        entry["sides"].add(fields[1])
    elif tag == "set_clear" and len(fields) == 2:
        facts["clears"].append(fields[1])
    elif tag == "feedthrough" and len(fields) == 3:
        facts["feeds"][fields[1]] = int(fields[2])
    elif tag == "arrival" and len(fields) == 5:
        clock, corner, pin, seconds = fields[1:]
        facts["arrivals"].setdefault((clock, corner), {})[pin] = float(seconds) * 1e12
    elif tag == "memory_arrival" and len(fields) == 5:
        clock, corner, pin, seconds = fields[1:]
        facts["memories"].setdefault((clock, corner), {})[pin] = float(seconds) * 1e12
    elif tag == "clock_gate" and len(fields) == 2:
        facts["gates"].setdefault(fields[1], {})
    elif tag == "gate_arrival" and len(fields) == 5:
        clock, corner, pin, seconds = fields[1:]
        facts["gates"].setdefault(pin, {})[(clock, corner)] = float(seconds) * 1e12
    elif tag == "end" and len(fields) == 1:
        return True
    else:
        return None
    return False


def spread(values):
    return {"registers": len(values), "min_ps": min(values), "mean_ps": statistics.mean(values),
            "max_ps": max(values), "skew_ps": max(values) - min(values)}


def check():
    parser = argparse.ArgumentParser(description="Clock insertion and skew of clk and aclk against their budgets")
    parser.add_argument("odb", nargs="?", default="",
                        help="database (default: the newest of 6_final.odb, 5_route.odb, 4_cts.odb)")
    parser.add_argument("--spef", default="", help="SPEF read for every corner (default: placement estimate)")
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("CLOCK_TIMEOUT", SECONDS)),
                        help=f"seconds for openroad (default {SECONDS}, or CLOCK_TIMEOUT)")
    arguments = parser.parse_args()

    # Apply any limit override
    limit = LIMIT_PS
    if os.environ.get("CLOCK_BALANCE_PS"):
        limit = float(os.environ["CLOCK_BALANCE_PS"])
        step(f"limit overridden by CLOCK_BALANCE_PS: {limit:g} ps instead of {LIMIT_PS:g} ps")

    # Find the database and SPEF
    source = database(arguments.odb)
    spef = None
    if arguments.spef:
        spef = Path(arguments.spef)
        spef = spef if spef.is_absolute() else ROOT / spef
        if not spef.is_file():
            raise CheckError(f"no SPEF {arguments.spef}")
    if not SDC.is_file():
        raise CheckError(f"no constraints {shown(SDC)}")

    # Dump and parse
    settled(source)
    step(f"database {shown(source)}")
    output, corners = dump(source, spef, arguments.timeout)
    facts = parse(output)

    # Report the dump
    step(f"parasitics: {facts['parasitics']}")
    step(f"corners: {', '.join(facts['corners'])}")
    missing = [clock for clock in CLOCKS if clock not in facts["clocks"]]
    if missing:
        raise CheckError(f"the SDC creates no clock {', '.join(missing)}")
    for clock, period in facts["clocks"].items():
        step(f"clock {clock}: period {period:g} ns")
    step(f"buffers and inverters on clock nets: {facts['buffers']}")
    if facts["buffers"] == 0:
        step("NOTE: no clock tree in this database; the arrivals are those of the unbuffered clock nets")
    ports = facts["ports"]
    step(f"ports: {len(ports.get('input', []))} inputs and {len(ports.get('output', []))} outputs searched; "
         f"left out: clocks {' '.join(sorted(ports.get('clock', [])))}, "
         f"resets and scan {len(ports.get('held', []))} ({' '.join(HELD)})")
    if facts["feeds"]:
        step(f"inputs that reach outputs through logic: {', '.join(sorted(facts['feeds']))}")
    if facts["clears"]:
        step(f"output paths through {len(facts['clears'])} set or clear pins; the registers behind them "
             f"launch no data into an output and are not counted")

    # Select the port registers
    registers = facts["registers"]
    macros = sorted(pin for pin, entry in registers.items() if entry["macro"])
    if macros:
        step(f"{len(macros)} memory pins on port paths, left out as the SDC's clock_arrival procedures "
             f"leave macros out: {', '.join(macros[:4])}{' ...' if len(macros) > 4 else ''}")
    gates = facts["gates"]
    for pin in sorted(gates):
        times = ", ".join(f"{clock} {corner} {ps:.1f} ps" for (clock, corner), ps in sorted(gates[pin].items()))
        step(f"clock gate on a port path, no sink of the tree, left out as the SDC's clock_arrival "
             f"procedures leave it out: {pin} ({times or 'no arrival'})")
    flops = {pin: entry for pin, entry in registers.items() if not entry["macro"] and pin not in gates}
    if not flops:
        raise CheckError("no register on a port path")
    sides = {side: sum(side in entry["sides"] for entry in flops.values()) for side in ("input", "output")}
    step(f"port registers: {len(flops)} ({sides['input']} from inputs, {sides['output']} to outputs)")

    # Find port registers without arrival
    clock_of = {}
    for (clock, corner), pins in facts["arrivals"].items():
        for pin in pins:
            clock_of.setdefault(pin, set()).add(clock)
    unclocked = sorted(pin for pin in flops if pin not in clock_of)
    misses = []
    if unclocked:
        misses.append(f"{len(unclocked)} port registers with no clock arrival: {', '.join(unclocked[:5])}")

    # Tabulate the arrivals
    figures = {}
    rows = []
    step("")
    step(f"{'clock':6} {'corner':6} {'set':15} {'regs':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}")
    for corner in facts["corners"]:
        for clock in CLOCKS:
            arrivals = facts["arrivals"].get((clock, corner), {})
            at_ports = [arrivals[pin] for pin in flops if pin in arrivals]
            if not at_ports:
                misses.append(f"no arrival of {clock} at a port register at corner {corner}")
                continue
            for name, values in (("port registers", at_ports), ("all registers", list(arrivals.values()))):
                figure = spread(values)
                figures.setdefault(corner, {}).setdefault(clock, {})[name.split()[0]] = figure
                rows.append([clock, corner, name, figure["registers"], figure["min_ps"], figure["mean_ps"],
                             figure["max_ps"], figure["skew_ps"]])
                step(f"{clock:6} {corner:6} {name:15} {figure['registers']:6} {figure['min_ps']:8.1f} "
                     f"{figure['mean_ps']:8.1f} {figure['max_ps']:8.1f} {figure['skew_ps']:8.1f}")

    # Judge the balance
    step("")
    step(f"rule: at every corner, the mean clock arrivals at clk's and aclk's port registers differ by "
         f"at most {limit:g} ps (integration notes, Clocks)")
    balance = {}
    for corner in facts["corners"]:
        got = figures.get(corner, {})
        if not all(clock in got for clock in CLOCKS):
            misses.append(f"no clk/aclk balance at corner {corner}: a mean is missing")
            continue
        difference = got["clk"]["port"]["mean_ps"] - got["aclk"]["port"]["mean_ps"]
        balance[corner] = difference
        verdict = "pass" if abs(difference) <= limit else "FAIL"
        step(f"corner {corner}: mean clk {got['clk']['port']['mean_ps']:.1f} ps - mean aclk "
             f"{got['aclk']['port']['mean_ps']:.1f} ps = {difference:+.1f} ps, limit +-{limit:g} ps: {verdict}")
        if abs(difference) > limit:
            misses.append(f"corner {corner}: clk and aclk port-register means {difference:+.1f} ps apart, "
                          f"limit {limit:g} ps")

    # Judge the tree against its budgets
    # Every register of clk counts for skew and insertion. aclk's few registers sit in one cluster, and
    # only their balance against clk is bounded.
    budgets = {}
    for name, default in (("skew", SKEW_BUDGET_PS), ("insertion", INSERTION_BUDGET_PS)):
        override = os.environ.get(f"CLOCK_{name.upper()}_PS")
        budgets[name] = {corner: float(override) for corner in default} if override else default
        if override:
            step(f"{name} budget overridden by CLOCK_{name.upper()}_PS: {override} ps")
    memory_budget = float(os.environ.get("CLOCK_MEMORY_PS", MEMORY_OFFSET_BUDGET_PS))
    step("")
    step(f"rule: clk's register skew and mean insertion within the specification's budgets, and every memory "
         f"clock pin within {memory_budget:g} ps of the register mean (specification, Clock tree)")
    step(f"{'clock':6} {'corner':6} {'set':15} {'pins':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}")
    tree = {}
    for corner in facts["corners"]:
        registers_here = facts["arrivals"].get(("clk", corner), {})
        memories_here = facts["memories"].get(("clk", corner), {})
        if not registers_here:
            misses.append(f"no clk register arrival at corner {corner}")
            continue
        if not memories_here:
            misses.append(f"no clk memory clock pin arrival at corner {corner}")
            continue
        figure = spread(list(registers_here.values()))
        memory = spread(list(memories_here.values()))
        tree[corner] = {"registers": figure, "memories": memory}
        rows.append(["clk", corner, "memory pins", memory["registers"], memory["min_ps"], memory["mean_ps"],
                     memory["max_ps"], memory["skew_ps"]])
        for name, values in (("all registers", figure), ("memory pins", memory)):
            step(f"{'clk':6} {corner:6} {name:15} {values['registers']:6} {values['min_ps']:8.1f} "
                 f"{values['mean_ps']:8.1f} {values['max_ps']:8.1f} {values['skew_ps']:8.1f}")
        skew_budget = budgets["skew"].get(corner)
        insertion_budget = budgets["insertion"].get(corner)
        if skew_budget is None or insertion_budget is None:
            misses.append(f"no budget for corner {corner}")
            continue
        offsets = [value - figure["mean_ps"] for value in memories_here.values()]
        worst_offset = max(offsets, key=abs)
        results = [("register skew", figure["skew_ps"], skew_budget),
                   ("mean insertion", figure["mean_ps"], insertion_budget),
                   ("memory offset", abs(worst_offset), memory_budget)]
        for name, value, budget in results:
            verdict = "pass" if value <= budget else "FAIL"
            step(f"corner {corner}: {name} {value:.1f} ps, budget {budget:g} ps: {verdict}")
            if value > budget:
                misses.append(f"corner {corner}: clk {name} {value:.1f} ps over its budget of {budget:g} ps")

    # Check for missing corners
    missing = [corner for corner in corners if corner not in facts["corners"]]
    if missing:
        misses.append(f"corners {', '.join(missing)} missing from the dump")

    # Write the figures
    record = {"database": str(shown(source)), "parasitics": facts["parasitics"], "limit_ps": limit,
              "clock_buffers": facts["buffers"], "port_registers": len(flops), "figures": figures,
              "clock_gates": {pin: {f"{clock} {corner}": ps for (clock, corner), ps in times.items()}
                              for pin, times in gates.items()},
              "clk_minus_aclk_ps": balance, "tree": tree,
              "budgets": {"skew_ps": budgets["skew"], "insertion_ps": budgets["insertion"],
                          "memory_offset_ps": memory_budget},
              "unclocked": unclocked, "misses": misses,
              "verdict": "fail" if misses else "pass"}
    (FOLDER / f"{source.stem}.json").write_text(json.dumps(record, indent=2) + "\n")
    with open(FOLDER / f"{source.stem}.tsv", "w") as stream:
        stream.write("clock\tcorner\tset\tregisters\tmin_ps\tmean_ps\tmax_ps\tskew_ps\n")
        for row in rows:
            stream.write("\t".join(str(value) if isinstance(value, (int, str)) else f"{value:.2f}"
                                   for value in row) + "\n")
    step(f"figures in {shown(FOLDER / (source.stem + '.json'))} and .tsv")
    if misses:
        raise CheckError("\n  ".join(misses))
    step(f"PASS: clk and aclk port-register means within {limit:g} ps, and clk's tree within its budgets, "
         f"at every corner")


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
