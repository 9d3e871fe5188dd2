#!/usr/bin/env python3
# Common parts of the layout checks

import os
import re
import shutil
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "spiht_enc" / "base"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
# Default databases, newest first
STAGES = ("6_final.odb", "5_route.odb", "4_cts.odb")


class CheckError(Exception):
    pass


def step(message):
    print(message, flush=True)


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# Find the given or newest database
def database(given, stages=STAGES):
    if given:
        path = Path(given)
        path = path if path.is_absolute() else ROOT / path
        if not path.is_file():
            raise CheckError(f"no database {given}")
        if path.suffix != ".odb":
            raise CheckError(f"{given} is not an OpenROAD database (.odb)")
        return path
    for name in stages:
        if (RESULTS / name).is_file():
            return RESULTS / name
    raise CheckError(f"no database: none of {', '.join(stages)} in {shown(RESULTS)}; give ODB=path")


# Wait out a flow run still writing
def settled(path, seconds=10):
    for _ in range(60):
        stat = path.stat()
        if time.time() - stat.st_mtime > seconds:
            return
        step(f"waiting for {shown(path)} to settle (written {time.time() - stat.st_mtime:.0f} s ago)")
        time.sleep(seconds)
    raise CheckError(f"{shown(path)} kept changing for 10 minutes; it is being written")


# Ask the ORFS makefile for variables
def flow_variables(names):
    if shutil.which("make") is None:
        raise CheckError("make is not on the PATH")
    if not (FLOW_HOME / "Makefile").is_file():
        raise CheckError(f"no ORFS makefile in {FLOW_HOME}")
    # WORK_HOME is pointed at build/checks/orfs, which keeps the ORFS makefile out of the
    # flow's results in build/flow.
    command = ["make", "--no-print-directory", "-s", "-C", str(FLOW_HOME),
               f"DESIGN_CONFIG={ROOT / 'flow' / 'config.mk'}",
               f"WORK_HOME={ROOT / 'build' / 'checks' / 'orfs'}"] + [f"print-{name}" for name in names]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise CheckError("the ORFS makefile took more than 120 s to print its variables")
    values = {}
    for line in result.stdout.splitlines():
        name, colon, value = line.partition(": ")
        if colon and name in names:
            values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if result.returncode != 0 or missing:
        raise CheckError(f"the ORFS makefile gave no {', '.join(missing) or 'values'} "
                         f"(exit {result.returncode}): {result.stderr.strip()[:300]}")
    return values


# Run a Tcl script in openroad
def openroad(script, env, log, seconds):
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not on the PATH")
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(script)]
    start = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, **env), start_new_session=True)
        # Echo progress lines while it runs
        done = 0
        while True:
            try:
                process.wait(timeout=2)
                finished = True
            except subprocess.TimeoutExpired:
                finished = False
            text = log.read_text(errors="replace")
            lines = text.splitlines()
            for line in lines[done:len(lines) if finished else max(done, len(lines) - 1)]:
                if line.startswith("progress: "):
                    step(f"  {line[10:]} ({time.monotonic() - start:.0f} s)")
            done = len(lines) if finished else max(done, len(lines) - 1)
            if finished:
                break
            if time.monotonic() - start > seconds:
                # Stop this process group only
                os.killpg(process.pid, 9)
                process.wait()
                raise CheckError(f"openroad ran for more than {seconds} s and was stopped, see {shown(log)}")
    # Fail on error lines or exit status
    errors = [line for line in lines if re.match(r"(Error|ERROR|\[ERROR)", line)]
    if process.returncode != 0 or errors:
        detail = "\n  ".join(errors[:5])
        raise CheckError(f"openroad exited with {process.returncode}, see {shown(log)}\n  {detail}".rstrip())
