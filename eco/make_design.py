#!/usr/bin/env python3
"""ECO design description"""

import argparse
import difflib
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BASE_DESIGN = ROOT / "design.json"
ECO_BENCH = ROOT / "tb" / "eco_bench.json"
ECO_DESIGN = ROOT / "eco" / "design.json"

# make eco-rtl copies rtl/ here and patches the copy
BASE_RTL = "rtl/"
ECO_RTL = "build/eco/rtl/"


class DesignError(Exception):
    pass


def read_json(path):
    try:
        return json.loads(path.read_text())
    except FileNotFoundError:
        raise DesignError(f"{shown(path)} is missing")
    except json.JSONDecodeError as error:
        raise DesignError(f"{shown(path)} is not valid JSON: {error}")


def shown(path):
    path = Path(path).resolve()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def eco_design(base, bench):
    """The base description with every RTL file taken from the patched copy and the ECO bench's keys."""
    design = dict(base)

    # Take each file from the patched copy
    files = []
    for name in base["files"]:
        if not name.startswith(BASE_RTL):
            raise DesignError(f"design.json names {name}, outside {BASE_RTL}, which make eco-rtl does not copy")
        files.append(ECO_RTL + name[len(BASE_RTL):])
    design["files"] = files

    # Replace the bench keys that the ECO bench sets
    unknown = set(bench) - {"defines", "plusargs"}
    if unknown:
        raise DesignError(f"{shown(ECO_BENCH)} sets {', '.join(sorted(unknown))}, which only the base bench may set")
    design["bench"] = dict(base["bench"])
    design["bench"].update(bench)
    return design


def main():
    parser = argparse.ArgumentParser(description="Write eco/design.json from design.json and tb/eco_bench.json.")
    parser.add_argument("--check", action="store_true", help="fail when the description differs from the generated one")
    parser.add_argument("--design", type=Path, default=ECO_DESIGN, help="description to write or check")
    arguments = parser.parse_args()

    try:
        print(f"reading {shown(BASE_DESIGN)} and {shown(ECO_BENCH)}")
        design = eco_design(read_json(BASE_DESIGN), read_json(ECO_BENCH))
        text = json.dumps(design, indent=2) + "\n"
        runs = len(design["bench"]["plusargs"])

        # Write, or compare with the file
        if not arguments.check:
            arguments.design.write_text(text)
            print(f"wrote {shown(arguments.design)}, {len(design['files'])} files, {runs} runs")
            return 0
        if not arguments.design.is_file():
            raise DesignError(f"{shown(arguments.design)} is missing")
        current = arguments.design.read_text()
        if current != text:
            sys.stdout.writelines(difflib.unified_diff(current.splitlines(True), text.splitlines(True),
                                                       str(shown(arguments.design)), "generated"))
            print(f"FAIL: {shown(arguments.design)} differs from the generated description, "
                  f"rerun eco/make_design.py")
            return 1
    except DesignError as error:
        print(f"FAIL: {error}")
        return 2
    print(f"PASS: {shown(arguments.design)} follows from design.json and tb/eco_bench.json ({runs} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
