#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
FOLDER = ROOT / "build" / "checks" / "scan"
DATABASE = "build/flow/results/asap7/spiht_enc/base/3_place.odb"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "SLVT", "RVT")
SCAN_ENABLE = "scan_en"
TRACE_SECONDS = 120
MODEL_SECONDS = 60
BUILD_SECONDS = 150
RUN_SECONDS = 60
EXTRA_CYCLES = 512
SHOWN = 10


class CheckError(Exception):
    pass


def step(message):
    print(message, flush=True)


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def plain(name):
    return name.replace("\\", "")


def run_tool(command, log, seconds, env=None):
    # Run a tool with its output in a log, and fail on a time-out or an error
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=seconds, env=env)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not on the PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran for more than {seconds} s, see {shown(log)}")
    if result.returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        errors = [line for line in lines if re.match(r"(%Error|Error|ERROR|\[ERROR)", line)]
        detail = "\n".join(errors[:SHOWN] or lines[-SHOWN:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {shown(log)}\n{detail}")
    return time.monotonic() - start


def liberty_files():
    # Take the slow corner's views, as the flow does
    folder = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{threshold}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {family} {threshold} SS view in {folder}, found {len(found)}")
            files.append(found[0])
    return files


def reset_ports():
    design = json.loads((ROOT / "design.json").read_text())
    ports = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    if not ports:
        raise CheckError("design.json names no reset port")
    return ports


def trace_database(database, libraries, netlist, trace_path, jobs):
    env = dict(os.environ, TMPDIR="/tmp", SCAN_DB=str(database), SCAN_NETLIST=str(netlist),
               SCAN_TRACE=str(trace_path), SCAN_LIBERTY=" ".join(str(path) for path in libraries))
    for path in (netlist, trace_path):
        path.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(jobs), "-exit",
               str(ROOT / "checks" / "scan_shift.tcl")]
    seconds = run_tool(command, FOLDER / "trace.log", TRACE_SECONDS, env)
    for path in (netlist, trace_path):
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"openroad wrote no {shown(path)}, see {shown(FOLDER / 'trace.log')}")
    return seconds


def read_trace(path):
    # Parse the trace into registers, chains, chain ends and masters
    registers = {}
    chains = {}
    ends = {}
    masters = {}
    errors = []
    count = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "register" and len(fields) == 16:
            name, master, role = fields[1:4]
            pins = {}
            for index, pin in enumerate(("CLK", "D", "SE")):
                source_type, source, inversions, gate = fields[4 + 4 * index:8 + 4 * index]
                pins[pin] = (source_type, source, int(inversions), gate)
            registers[name] = dict(master=master, role=role, **pins)
        elif kind == "stage" and len(fields) == 7:
            chain, position = int(fields[1]), int(fields[2])
            stages = chains.setdefault(chain, [])
            if position != len(stages) + 1:
                raise CheckError(f"trace line {number}: stage {position} of chain {chain} out of order")
            stages.append(dict(name=fields[3], output=fields[4], inversions=int(fields[5]),
                               latches=[] if fields[6] == "-" else fields[6].split(",")))
        elif kind == "end" and len(fields) == 5:
            ends[int(fields[1])] = dict(port=fields[2], inversions=int(fields[3]),
                                        latches=[] if fields[4] == "-" else fields[4].split(","))
        elif kind == "master" and len(fields) == 4:
            masters[fields[1]] = (int(fields[2]), fields[3])
        elif kind == "chains" and len(fields) == 2:
            count = int(fields[1])
        elif kind == "error":
            errors.append(" ".join(fields[1:]))
        else:
            raise CheckError(f"trace line {number} not understood: {line[:120]}")
    if not registers or not masters or count is None:
        raise CheckError("the trace lists no registers, masters or chain count")
    if count == 0:
        raise CheckError("the database has no scan_in ports")
    return registers, chains, ends, masters, errors, count


def segments(values):
    # Runs of equal values, in order
    runs = []
    for value in values:
        if runs and runs[-1][0] == value:
            runs[-1][1] += 1
        else:
            runs.append([value, 1])
    return runs


def clock_root(register):
    source_type, source, inversions, _ = register["CLK"]
    root = source if source_type == "port" else f"{source_type} {plain(source)}"
    return root + (" inverted" if inversions % 2 else "")


def analyse(registers, chains, ends, chain_count, resets, misses):
    # Find the synchronizer stages from the reset ports
    first_stages = {name for name, register in registers.items()
                    if register["role"] == "flop" and register["D"][0] == "port" and register["D"][1] in resets}
    second_stages = {name for name, register in registers.items()
                     if register["role"] == "flop" and register["D"][0] == "cell" and register["D"][1] in first_stages}
    synchronizers = first_stages | second_stages
    step(f"synchronizer stages: {len(first_stages)} first, {len(second_stages)} second "
         f"({', '.join(sorted(plain(name) for name in synchronizers))})")
    if len(first_stages) != len(resets):
        misses.append(f"{len(first_stages)} synchronizer first stages for {len(resets)} reset ports")

    # Check that scan_en reaches every scan flop and clock gate
    scan_flops = {name for name, register in registers.items()
                  if register["role"] == "flop" and register["SE"][0] != "none"}
    gates = {name for name, register in registers.items() if register["role"] == "gate"}
    for group, names in (("scan flops", scan_flops), ("clock gates", gates)):
        astray = sorted(name for name in names
                        if registers[name]["SE"][:2] != ("port", SCAN_ENABLE) or registers[name]["SE"][2] % 2)
        step(f"{group}: {len(names)}, SE from {SCAN_ENABLE} on {len(names) - len(astray)}")
        if astray:
            details = ", ".join(f"{plain(name)} ({registers[name]['SE'][0]} {plain(registers[name]['SE'][1])})"
                                for name in astray[:SHOWN])
            misses.append(f"{group} without {SCAN_ENABLE} on SE: {len(astray)}, {details}")

    # Check that every flop is on exactly one chain, the synchronizers aside
    chained = Counter(stage["name"] for stages in chains.values() for stage in stages)
    twice = sorted(name for name, times in chained.items() if times > 1)
    if twice:
        misses.append(f"flops on more than one chain: {len(twice)}, {', '.join(plain(name) for name in twice[:SHOWN])}")
    outside = sorted(name for name, register in registers.items()
                     if register["role"] == "flop" and name not in chained and name not in synchronizers)
    if outside:
        misses.append(f"flops on no chain: {len(outside)}, {', '.join(plain(name) for name in outside[:SHOWN])}")
    chained_synchronizers = sorted(name for name in synchronizers if name in chained)
    step(f"flops on the chains: {sum(chained.values())} of {len(scan_flops)} scan flops, "
         f"synchronizer stages on a chain: {len(chained_synchronizers)}")
    for name in chained_synchronizers:
        misses.append(f"the synchronizer stage {plain(name)} is on a chain")

    # Describe each chain
    expected = {}
    step("chain  flops  inverting  clocks (flops)           gated  lockup latches  last flop")
    for chain in range(chain_count):
        stages = chains.get(chain, [])
        end = ends.get(chain)
        if end is None or not stages:
            misses.append(f"chain {chain} does not reach a scan_out port")
            continue
        if end["port"] != f"scan_out[{chain}]":
            misses.append(f"chain {chain} from scan_in[{chain}] ends at {end['port']}")
        inversions = end["inversions"] + sum(stage["inversions"] + (stage["output"] == "QN") for stage in stages)
        latches = sum(len(stage["latches"]) for stage in stages) + len(end["latches"])
        roots = [clock_root(registers[stage["name"]]) for stage in stages]
        runs = segments(roots)
        gated = sum(registers[stage["name"]]["CLK"][3] != "-" for stage in stages)
        last = stages[-1]["name"]
        step(f"{chain:5}  {len(stages):5}  {'yes' if inversions % 2 else 'no':9}  "
             f"{', '.join(f'{root} ({flops})' for root, flops in runs):23}  {gated:5}  {latches:14}  {plain(last)}")
        expected[chain] = (len(stages), inversions % 2)

        # Look at every change of clock along the chain
        position = 0
        for (root, flops), (next_root, _) in zip(runs, runs[1:]):
            position += flops
            link = stages[position]
            if link["latches"]:
                step(f"       clock changes from {root} to {next_root} after flop {position}, "
                     f"through lockup latch {', '.join(plain(name) for name in link['latches'])}")
            else:
                misses.append(f"chain {chain} changes from {root} to {next_root} after flop {position} "
                              f"({plain(stages[position - 1]['name'])} to {plain(link['name'])}) without a lockup latch")
        falling = [stage["name"] for stage, root in zip(stages, roots) if root.endswith(" inverted")]
        if falling:
            step(f"WARNING: chain {chain} holds {len(falling)} flops on an inverted clock")
        if last in first_stages:
            misses.append(f"chain {chain} ends on the synchronizer first stage {plain(last)}")
    if not any(stages and stages[-1]["name"] in first_stages for stages in chains.values()):
        step("no chain ends on a synchronizer first stage")
    return expected


def write_gate_models(masters, path):
    # The kit's clock gate is a statetable, which read_liberty leaves out, so
    # each gate master gets a latch model here
    gates = sorted(name for name, (_, kind) in masters.items() if kind == "gate")
    text = ["// Clock gate models, generated by checks/scan_shift.py", ""]
    for name in gates:
        text += [
            f"module {name} (",
            "  input  logic CLK,",
            "  input  logic ENA,",
            "  input  logic SE,",
            "  output logic GCLK",
            ");",
            "",
            "  logic enable_latch;",
            "",
            "  always_latch begin",
            "    if (!CLK) begin",
            "      enable_latch = ENA | SE;",
            "    end",
            "  end",
            "",
            "  assign GCLK = CLK & enable_latch;",
            "",
            "endmodule",
            "",
        ]
    path.write_text("\n".join(text))
    return gates


def write_cell_models(masters, libraries, gates, path):
    # Model the standard cells from their Liberty functions
    memories = {name: ROOT / "tb" / "models" / f"{name}.v" for name in masters
                if (ROOT / "tb" / "models" / f"{name}.v").is_file() and name not in gates}
    cells = sorted(name for name in masters if name not in gates and name not in memories)
    script = FOLDER / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    lines += [f"select {' '.join(cells)}", f"write_verilog -noattr -selected {path}"]
    script.write_text("\n".join(lines) + "\n")
    path.unlink(missing_ok=True)
    seconds = run_tool(["yosys", "-q", "-s", str(script)], FOLDER / "cells.log", MODEL_SECONDS,
                       dict(os.environ, TMPDIR="/tmp"))
    if not path.is_file():
        raise CheckError(f"yosys wrote no {shown(path)}")
    modelled = set(re.findall(r"^module (\S+)\(", path.read_text(), re.M))
    missing = sorted(set(cells) - modelled)
    if missing:
        raise CheckError(f"no model for {len(missing)} masters: {', '.join(missing[:SHOWN])}")
    return sorted(memories.values()), len(modelled), seconds


def build(files, chains, jobs):
    objects = FOLDER / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    # Liberty gives the lockup latch as an always @* latch, and the clock tree's
    # dummy loads have no output in the netlist, both of which Verilator flags
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-LATCH", "-Wno-PINMISSING", "--top-module", "scan_harness", f"-GCHAINS={chains}", "--Mdir", str(objects),
               "-o", "harness", *map(str, files)]
    seconds = run_tool(command, FOLDER / "build.log", BUILD_SECONDS, dict(os.environ, TMPDIR="/tmp"))
    binary = objects / "harness"
    if not binary.is_file():
        raise CheckError("verilator made no harness binary")
    warnings = len(re.findall(r"^%Warning", (FOLDER / "build.log").read_text(), re.M))
    return binary, seconds, warnings


def simulate(binary, cycles):
    # Run the harness, keep the shift records and show the rest
    log = FOLDER / "shift.log"
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(binary), f"+cycles={cycles}"], cwd=FOLDER, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran for more than {RUN_SECONDS} s, see {shown(log)}")
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if not line.startswith(("SHIFT", "- ")):
            step(f"  {line}")
    if result.returncode != 0:
        raise CheckError(f"the harness exited with {result.returncode}, see {shown(log)}")
    if "SCAN FAIL" in text or f"SCAN DONE cycles {cycles}" not in text:
        raise CheckError(f"the harness did not finish its {cycles} cycles, see {shown(log)}")
    return text, time.monotonic() - start


def compare(text, expected, cycles):
    # Read what was driven and seen at the ports in every cycle
    rows = re.findall(r"^SHIFT (\d+) ([0-9a-f]+) ([0-9a-f]+)$", text, re.M)
    if len(rows) != cycles or any(int(row[0]) != index for index, row in enumerate(rows)):
        raise CheckError(f"{len(rows)} shift records for {cycles} cycles, or out of order")
    if any(set(row[1] + row[2]) - set("0123456789abcdef") for row in rows):
        raise CheckError("unknown bits in the shift records")
    driven = np.array([int(row[1], 16) for row in rows], dtype=np.uint64)
    seen = np.array([int(row[2], 16) for row in rows], dtype=np.uint64)

    # Find every delay and inversion under which scan_out repeats scan_in
    misses = []
    for chain, (length, inverted) in sorted(expected.items()):
        bits_in = ((driven >> np.uint64(chain)) & np.uint64(1)).astype(np.uint8)
        bits_out = ((seen >> np.uint64(chain)) & np.uint64(1)).astype(np.uint8)
        matches = []
        for delay in range(cycles - EXTRA_CYCLES):
            differing = np.count_nonzero(bits_out[delay:] != bits_in[:cycles - delay])
            if differing == 0:
                matches.append((delay, 0))
            elif differing == cycles - delay:
                matches.append((delay, 1))
        compared = cycles - length
        if matches == [(length, inverted)]:
            step(f"chain {chain}: scan_out[{chain}] repeats scan_in[{chain}] {length} cycles later, "
                 f"{'inverted' if inverted else 'not inverted'}, {compared} bits compared")
            continue
        differing = np.count_nonzero(bits_out[length:] != (bits_in[:cycles - length] ^ inverted))
        found = ", ".join(f"{delay} cycles {'inverted' if flipped else 'not inverted'}"
                          for delay, flipped in matches) or "no delay at all"
        misses.append(f"chain {chain}: expected {length} cycles {'inverted' if inverted else 'not inverted'}, "
                      f"{differing} of {compared} bits differ there; scan_out matches at {found}")
    return misses


def check():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed or routed database")
    parser.add_argument("database", nargs="?", default=DATABASE, help=f"OpenROAD database (default {DATABASE})")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), help="threads, at most 4")
    arguments = parser.parse_args()

    database = Path(arguments.database)
    database = database if database.is_absolute() else ROOT / database
    if not database.is_file():
        raise CheckError(f"no database {arguments.database}")
    if database.suffix != ".odb":
        raise CheckError(f"{arguments.database} is not an OpenROAD database (.odb)")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on the PATH")
    harness = ROOT / "checks" / "scan_harness.sv"
    if not harness.is_file():
        raise CheckError(f"{shown(harness)} is missing")
    FOLDER.mkdir(parents=True, exist_ok=True)
    libraries = liberty_files()
    resets = reset_ports()

    # Trace the chains in the database and write its netlist
    netlist = FOLDER / f"{database.stem}.v"
    trace_path = FOLDER / "trace.txt"
    step(f"tracing the chains of {shown(database)} with openroad, netlist to {shown(netlist)}")
    seconds = trace_database(database, libraries, netlist, trace_path, arguments.jobs)
    registers, chains, ends, masters, errors, count = read_trace(trace_path)
    step(f"  traced in {seconds:.0f} s: {len(registers)} registers and clock gates, {count} scan_in ports, "
         f"{sum(cells for cells, _ in masters.values())} cells of {len(masters)} masters")
    misses = list(errors)
    expected = analyse(registers, chains, ends, count, resets, misses)
    if not expected:
        raise CheckError("no chain could be traced\n  " + "\n  ".join(misses))

    # Model the cells, clock gates and memories
    gates = write_gate_models(masters, FOLDER / "clock_gates.sv")
    memories, modelled, seconds = write_cell_models(masters, libraries, gates, FOLDER / "cells.v")
    step(f"cell models: {modelled} from Liberty in {seconds:.0f} s, {len(gates)} clock gates written here, "
         f"memories {', '.join(path.stem for path in memories)} from {shown(ROOT / 'tb' / 'models')}")

    # Build and shift
    files = [netlist, FOLDER / "cells.v", FOLDER / "clock_gates.sv", *memories, harness]
    step(f"building the netlist with verilator, {arguments.jobs} jobs")
    binary, seconds, warnings = build(files, count, arguments.jobs)
    step(f"  built in {seconds:.0f} s, {warnings} warnings")
    cycles = 2 * max(length for length, _ in expected.values()) + EXTRA_CYCLES
    step(f"shifting {cycles} cycles: clk and aclk from one tester clock, scan_en high, resets released")
    text, seconds = simulate(binary, cycles)
    step(f"  simulated in {seconds:.1f} s")
    misses += compare(text, expected, cycles)

    if misses:
        raise CheckError(f"scan misses: {len(misses)}\n  " + "\n  ".join(misses))
    step(f"PASS: every one of {len(expected)} chains shifts its own length with the traced inversion")


def main():
    start = time.monotonic()
    try:
        check()
    except CheckError as error:
        step(f"FAIL: {error}")
        step(f"time {time.monotonic() - start:.0f} s")
        sys.exit(1)
    except KeyboardInterrupt:
        step("FAIL: interrupted")
        sys.exit(1)
    step(f"time {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main()
