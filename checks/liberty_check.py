#!/usr/bin/env python3
# Liberty views against the block's own timing

import argparse
import bisect
import hashlib
import json
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from physical import ROOT, CheckError, openroad, settled, shown, step

SCRIPT = ROOT / "checks" / "liberty_check.tcl"
CELL = "spiht_enc"
# Both sides come from the same timer on the same parasitics and conditions, so
# they differ only by the Liberty file's rounding, far below 0.01 ps. Run 7's
# SS view written with the SDC's driving cell and loads had 813 arcs off by
# more than 1 ps, up to 24 ps, and the TT view held to SS timing had all 948
# off by 4.9 to 188 ps.
TOLERANCE_PS = 1.0
THREADS = 4
PARALLEL = 3
SECONDS = 3600
CHECK_TYPES = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise"),
               "setup_falling": ("setup", "fall"), "hold_falling": ("hold", "fall")}
OUTPUT_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}


class LibertyError(CheckError):
    pass


# Liberty reader
# Every statement must be a group, a simple attribute ending in a semicolon or
# a complex attribute, and anything else stops the check.
class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'(?P<space>[ \t\r]+)|(?P<newline>\n)|(?P<comment>/\*.*?\*/)|(?P<continuation>\\\r?\n)'
                   r'|(?P<string>"(?:[^"\\\n]|\\.)*")|(?P<punctuation>[{}();:,])|(?P<word>[^\s{}();:,"\\]+)', re.S)


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{shown(path)} line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "string", "punctuation"):
            yield kind, value.strip('"') if kind == "string" else value, line
        line += value.count("\n")
        position = match.end()


def read_liberty(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"cannot read {shown(path)}: {error}")
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError(f"{shown(path)}: ends inside a statement")
        kind, value, line = stream[index]
        if expected and value != expected:
            raise LibertyError(f"{shown(path)} line {line}: {expected!r} expected, found {value!r}")
        index += 1
        return kind, value, line

    def statements(group, closed):
        while True:
            if index >= len(stream):
                if closed:
                    raise LibertyError(f"{shown(path)}: group {group.kind} of line {group.line} is not closed")
                return
            if stream[index][1] == "}" and stream[index][0] == "punctuation":
                if not closed:
                    raise LibertyError(f"{shown(path)} line {stream[index][2]}: '}}' outside any group")
                take()
                return
            kind, name, line = take()
            if kind != "word":
                raise LibertyError(f"{shown(path)} line {line}: statement starts with {name!r}")
            _, mark, _ = take()
            if mark == ":":
                kind, value, line = take()
                if kind == "punctuation":
                    raise LibertyError(f"{shown(path)} line {line}: attribute {name} has no value")
                take(";")
                group.attributes[name] = value
            elif mark == "(":
                arguments = []
                while True:
                    kind, value, line = take()
                    if value == ")" and kind == "punctuation":
                        break
                    if kind == "punctuation":
                        raise LibertyError(f"{shown(path)} line {line}: {value!r} inside the arguments of {name}")
                    arguments.append(value)
                    kind, value, line = take()
                    if value == ")":
                        break
                    if value != ",":
                        raise LibertyError(f"{shown(path)} line {line}: ',' or ')' expected in {name}")
                _, after, line = take()
                if after == "{":
                    child = Group(name, arguments, line)
                    group.groups.append(child)
                    statements(child, True)
                elif after == ";":
                    group.complex.setdefault(name, []).append(arguments)
                else:
                    raise LibertyError(f"{shown(path)} line {line}: '{{' or ';' expected after {name}(...)")
            else:
                raise LibertyError(f"{shown(path)} line {line}: ':' or '(' expected after {name}")

    top = Group("file", [], 1)
    statements(top, False)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1 or top.attributes or top.complex:
        raise LibertyError(f"{shown(path)} holds no single library group")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise LibertyError(f"{where}: values {text[:60]!r} are not numbers")


# A one-dimensional table as index and values, or a scalar with no index
def table(library, group, where):
    values = group.complex.get("values")
    if not values or len(values) != 1 or len(values[0]) != 1:
        raise LibertyError(f"{where}: {group.kind} has no single row of values")
    row = numbers(values[0][0], where)
    if group.name() == "scalar":
        if len(row) != 1:
            raise LibertyError(f"{where}: scalar {group.kind} has {len(row)} values")
        return None, row
    index = group.complex.get("index_1")
    if not index:
        templates = [template for template in library.children("lu_table_template") if template.name() == group.name()]
        index = templates[0].complex.get("index_1") if templates else None
    if not index or len(index) != 1:
        raise LibertyError(f"{where}: {group.kind} has no index_1")
    axis = numbers(index[0][0], where)
    if len(axis) != len(row) or len(axis) < 2:
        raise LibertyError(f"{where}: {group.kind} has {len(axis)} index points and {len(row)} values")
    return axis, row


# Interpolate as the timer does, straight on past the ends
def lookup(axis, row, x):
    if axis is None:
        return row[0]
    place = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    low, high = axis[place - 1], axis[place]
    return row[place - 1] + (row[place] - row[place - 1]) * (x - low) / (high - low)


# Arcs of the block's cell
def model_arcs(path):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name() == CELL]
    if len(cells) != 1:
        raise LibertyError(f"{shown(path)} has no cell {CELL}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    model = {"pins": {}, "checks": {}, "outputs": {}, "tree": {}}
    for pin in pins:
        name = pin.name()
        where = f"{shown(path)} line {pin.line}, pin {name}"
        if "direction" not in pin.attributes:
            raise LibertyError(f"{where}: no direction")
        model["pins"][name] = pin.attributes["direction"]
        for timing in pin.children("timing"):
            here = f"{shown(path)} line {timing.line}, pin {name}"
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind in TREE_TYPES:
                for edge in ("rise", "fall"):
                    for group in timing.children(f"cell_{edge}"):
                        model["tree"][(name, edge, TREE_TYPES[kind])] = table(library, group, here)[1][0]
                continue
            if not related:
                raise LibertyError(f"{here}: timing group without related_pin")
            if kind in CHECK_TYPES:
                role, edge = CHECK_TYPES[kind]
                for data in ("rise", "fall"):
                    for group in timing.children(f"{data}_constraint"):
                        axis, row = table(library, group, here)
                        if axis is not None:
                            raise LibertyError(f"{here}: {data}_constraint is a table, not a scalar")
                        model["checks"][(name, data, related, edge, role)] = row[0]
            elif kind in OUTPUT_TYPES:
                for data in ("rise", "fall"):
                    for group in timing.children(f"cell_{data}"):
                        model["outputs"][(name, data, related, OUTPUT_TYPES[kind])] = table(library, group, here)
            else:
                raise LibertyError(f"{here}: timing_type {kind} is not one that the model writes")
    return model


# Constraints of the reference session
# The mode's SDC without port delays, outside drivers and loads, as the model sees it.
def reference_sdc(source, target):
    kept = []
    dropped = {"set_driving_cell": 0, "set_load": 0, "set_input_delay": 0, "set_output_delay": 0}
    load = None
    for line in source.read_text().splitlines():
        command = line.split()[0] if line.split() else ""
        if command in dropped:
            dropped[command] += 1
            found = re.match(r"\s*set_load\s+([\d.]+)\s+\[all_outputs\]\s*$", line)
            if found:
                load = float(found.group(1))
            continue
        kept.append(line)
    if not all(dropped.values()):
        missing = [command for command, count in dropped.items() if not count]
        raise CheckError(f"{shown(source)} has no {', '.join(missing)}: the reference constraints would not match")
    if load is None:
        raise CheckError(f"{shown(source)} sets no single load on [all_outputs]")
    target.write_text("\n".join(kept) + "\n")
    return load, dropped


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


# Hash small inputs by content and large ones by name, size and time
def fingerprint(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in map(Path, paths):
        stat = path.stat()
        if stat.st_size < 1 << 20:
            digest.update(path.read_bytes())
        else:
            digest.update(f"{path.resolve()} {stat.st_size} {stat.st_mtime_ns}".encode())
    return digest.hexdigest()


# Run the reference session of one corner, or reuse its dump
def measure(corner, settings):
    folder = settings["folder"]
    output = folder / f"{corner}.txt"
    log = folder / f"{corner}.log"
    stamp = folder / f"{corner}.key"
    libraries = settings["work"] / f"libs_{corner}.txt"
    spef = settings["views"] / f"{settings['revision']}_{corner}.spef"
    for path in (libraries, spef):
        if not path.is_file():
            raise CheckError(f"corner {corner}: no {shown(path)}; run make handoff first")
    key = fingerprint([settings["database"], spef, libraries, settings["sdc"], SCRIPT], f"{settings['load']}")
    if output.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
        step(f"  {corner}: reusing {shown(output)}, whose inputs are unchanged")
        return output
    output.unlink(missing_ok=True)
    stamp.unlink(missing_ok=True)
    env = {"LIBERTY_CORNER": corner, "LIBERTY_THREADS": str(THREADS), "LIBERTY_DB": str(settings["database"]),
           "LIBERTY_LIBS": str(libraries), "LIBERTY_SDC": str(settings["sdc"]), "LIBERTY_SPEF": str(spef),
           "LIBERTY_DIVIDER": spef_divider(spef), "LIBERTY_LOAD": f"{settings['load']:g}",
           "LIBERTY_OUTPUT": str(output)}
    step(f"  {corner}: openroad on {shown(spef)}, log {shown(log)}")
    openroad(SCRIPT, env, log, SECONDS)
    if not output.is_file():
        raise CheckError(f"corner {corner}: openroad wrote no {shown(output)}, see {shown(log)}")
    stamp.write_text(key + "\n")
    return output


# Read the block's own timing
def own_timing(path):
    own = {"corner": None, "ports": {}, "supplies": set(), "checks": {}, "outputs": {}, "tree": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            tag = fields[0] if fields and not ended else None
            if tag == "corner" and len(fields) == 2:
                own["corner"] = fields[1]
            elif tag == "port" and len(fields) == 3:
                own["ports"][fields[1]] = fields[2]
            elif tag == "supply" and len(fields) == 2:
                own["supplies"].add(fields[1])
            elif tag == "input_arc" and len(fields) == 7 and fields[5] in ("setup", "hold"):
                own["checks"][tuple(fields[1:6])] = float(fields[6])
            elif tag == "output_arc" and len(fields) == 9:
                port, data, clock, edge, load = fields[1:6]
                own["outputs"][(port, data, clock, edge, float(load))] = tuple(map(float, fields[6:9]))
            elif tag == "clock_tree" and len(fields) == 8:
                own["tree"][(fields[1], fields[2])] = tuple(map(float, fields[3:6])) + tuple(map(int, fields[6:8]))
            elif tag == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{shown(path)} line {number} not understood: {line[:120]}")
    if not ended:
        raise CheckError(f"{shown(path)} has no end line: the session stopped early")
    if not own["ports"] or not own["tree"]:
        raise CheckError(f"{shown(path)} lacks its ports or clock latencies")
    return own


# Compare one corner's view with the block's own timing
def compare(corner, liberty, own, load):
    misses = []
    model = model_arcs(liberty)
    figures = {"corner": corner, "liberty": str(shown(liberty))}

    # Ports
    for port, direction in own["ports"].items():
        if port not in model["pins"]:
            misses.append(f"port {port} is missing from the Liberty")
        elif model["pins"][port] != direction:
            misses.append(f"port {port} is {model['pins'][port]} in the Liberty, {direction} in the database")
    strangers = sorted(set(model["pins"]) - set(own["ports"]) - own["supplies"])
    if strangers:
        misses.append(f"pins in the Liberty that the database lacks: {', '.join(strangers[:5])}")
    figures["ports"] = len(own["ports"])

    # Setup and hold
    worst = (0.0, "")
    for key, value in own["checks"].items():
        port, data, clock, edge, role = key
        label = f"{port} {role} {data} to {clock} {edge}"
        if key not in model["checks"]:
            misses.append(f"{label}: no arc in the Liberty, {value:.2f} ps in the block")
            continue
        difference = model["checks"][key] - value
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if abs(difference) > TOLERANCE_PS:
            misses.append(f"{label}: Liberty {model['checks'][key]:.2f} ps, block {value:.2f} ps "
                          f"({difference:+.2f} ps)")
    for key in sorted(set(model["checks"]) - set(own["checks"])):
        misses.append(f"{key[0]} {key[4]} {key[1]} to {key[2]} {key[3]}: arc in the Liberty with no path in the block")
    figures["check_arcs"] = len(own["checks"])
    figures["check_worst_ps"] = [round(worst[0], 4), worst[1]]

    # Clock to output, without outside load
    worst = (0.0, "")
    earliest = {}
    loaded = {}
    unloaded = {key[:4]: value for key, value in own["outputs"].items() if key[4] == 0}
    for key, (latest, first, capacitance) in unloaded.items():
        port, data, clock, edge = key
        label = f"{port} {data} from {clock} {edge}"
        if key not in model["outputs"]:
            misses.append(f"{label}: no clock-to-output arc in the Liberty, {latest:.2f} ps in the block")
            continue
        axis, row = model["outputs"][key]
        difference = lookup(axis, row, capacitance) - latest
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if abs(difference) > TOLERANCE_PS:
            misses.append(f"{label}: Liberty {latest + difference:.2f} ps at the pin's own "
                          f"{capacitance:.2f} fF, block {latest:.2f} ps ({difference:+.2f} ps)")
        interface = port.split("_")[0]
        if latest - first > earliest.get(interface, (0.0, ""))[0]:
            earliest[interface] = (latest - first, label)
        heavy = own["outputs"].get(key + (load,))
        if heavy is None:
            misses.append(f"{label}: no block timing under {load:g} fF")
            continue
        shortfall = heavy[0] - lookup(axis, row, heavy[2])
        if abs(shortfall) > abs(loaded.get(interface, (0.0, ""))[0]):
            loaded[interface] = (shortfall, label)
    for key in sorted(set(model["outputs"]) - set(unloaded)):
        misses.append(f"{key[0]} {key[1]} from {key[2]} {key[3]}: arc in the Liberty with no path in the block")
    figures["output_arcs"] = len(unloaded)
    figures["output_worst_ps"] = [round(worst[0], 4), worst[1]]
    figures["earliest_before_arc_ps"] = {interface: [round(value, 2), label]
                                         for interface, (value, label) in sorted(earliest.items())}
    figures["later_than_arc_at_load_ps"] = {interface: [round(value, 2), label]
                                            for interface, (value, label) in sorted(loaded.items())}
    figures["load_ff"] = load

    # Clock tree
    worst = (0.0, "")
    figures["insertion_ps"] = {}
    for (clock, edge), (first, last, mean, sinks, flops) in own["tree"].items():
        for side, value in (("min", first), ("max", last)):
            label = f"{clock} {edge} {side} clock tree path"
            if (clock, edge, side) not in model["tree"]:
                misses.append(f"{label}: missing from the Liberty")
                continue
            difference = model["tree"][(clock, edge, side)] - value
            if abs(difference) > abs(worst[0]):
                worst = (difference, label)
            if abs(difference) > TOLERANCE_PS:
                misses.append(f"{label}: Liberty {value + difference:.2f} ps, block {value:.2f} ps")
        if edge == "rise":
            figures["insertion_ps"][clock] = {"earliest": round(first, 1), "mean_flops": round(mean, 1),
                                              "latest": round(last, 1), "sinks": sinks, "flops": flops}
    figures["tree_worst_ps"] = [round(worst[0], 4), worst[1]]
    return misses, figures


def report(figures, misses):
    corner = figures["corner"]
    verdict = "FAIL" if misses else "pass"
    step(f"corner {corner}: {verdict}, {figures['liberty']}")
    step(f"  ports: {figures['ports']} in the database")
    step(f"  setup and hold arcs: {figures['check_arcs']}, worst {figures['check_worst_ps'][0]:+.3f} ps "
         f"({figures['check_worst_ps'][1]})")
    step(f"  clock-to-output arcs at the pin's own load: {figures['output_arcs']}, worst "
         f"{figures['output_worst_ps'][0]:+.3f} ps ({figures['output_worst_ps'][1]})")
    step(f"  clock tree arcs: worst {figures['tree_worst_ps'][0]:+.3f} ps ({figures['tree_worst_ps'][1]})")
    step(f"  outputs under {figures['load_ff']:g} fF, later than the Liberty by up to (not judged):")
    for interface, (value, label) in figures["later_than_arc_at_load_ps"].items():
        step(f"    {interface + '_*':6} {value:6.1f} ps  {label}")
    step("  earliest clock-to-output before the Liberty arc by up to (not judged):")
    for interface, (value, label) in figures["earliest_before_arc_ps"].items():
        step(f"    {interface + '_*':6} {value:6.1f} ps  {label}")
    for clock, insertion in figures["insertion_ps"].items():
        step(f"  {clock} insertion: earliest {insertion['earliest']:.1f}, mean at {insertion['flops']} flops "
             f"{insertion['mean_flops']:.1f}, latest {insertion['latest']:.1f} ps over {insertion['sinks']} sinks")
    for miss in misses[:20]:
        step(f"  FAIL {miss}")
    if len(misses) > 20:
        step(f"  ... and {len(misses) - 20} more")


# Damaged copies of one view, each of which must fail
def damaged(source, folder):
    text = source.read_text()
    cases = []
    start = text.index('pin("in_valid")')
    found = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)').search(text, start)
    if not found:
        raise CheckError(f"{shown(source)}: no setup arc of in_valid to perturb")
    value = float(found.group(1)) + 2 * TOLERANCE_PS
    perturbed = text[:found.start(1)] + f"{value:.5f}" + text[found.end(1):]
    cases.append(("in_valid setup arc moved by 2 ps", perturbed, "in_valid setup rise"))
    found = re.compile(r'\n    pin\("out_last"\) \{.*?\n    \}\n', re.S).search(text)
    if not found:
        raise CheckError(f"{shown(source)}: no pin out_last to remove")
    cases.append(("pin out_last removed", text[:found.start()] + "\n" + text[found.end():], "port out_last is missing"))
    cases.append(("file cut in half", text[:text.rindex("\n", 0, len(text) // 2) + 1], "not closed"))
    cases.append(("unknown statement", text.replace("  nom_process", "  nom_process 1.0 ;\n  nom_process", 1),
                  "':' or '(' expected"))
    folder.mkdir(parents=True, exist_ok=True)
    for index, (name, content, reason) in enumerate(cases):
        path = folder / f"damaged_{index}.lib"
        path.write_text(content)
        yield name, path, reason


def main():
    parser = argparse.ArgumentParser(description="Liberty arcs against the block's own timing")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--database", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--selftest", action="store_true", help="check damaged copies of the first corner's view")
    arguments = parser.parse_args()
    start = time.monotonic()
    try:
        for path in (arguments.database, arguments.sdc):
            if not path.is_file():
                raise CheckError(f"no {shown(path)}")
        settled(arguments.database)
        folder = ROOT / "build" / "checks" / "liberty" / arguments.revision
        folder.mkdir(parents=True, exist_ok=True)
        load, dropped = reference_sdc(arguments.sdc, folder / "reference.sdc")
        step(f"reference constraints {shown(folder / 'reference.sdc')}: {shown(arguments.sdc)} without "
             + ", ".join(f"{count} {command}" for command, count in dropped.items()))
        step(f"tolerance {TOLERANCE_PS:g} ps on every arc; outputs also measured under {load:g} fF")
        corners = arguments.corners[:1] if arguments.selftest else arguments.corners
        settings = {"folder": folder, "work": arguments.work, "views": arguments.views, "revision": arguments.revision,
                    "database": arguments.database, "sdc": folder / "reference.sdc", "load": load}

        # Measure the block at each corner
        step(f"block timing at {', '.join(corners)}, {PARALLEL} at a time")
        with ThreadPoolExecutor(max_workers=PARALLEL) as pool:
            dumps = dict(zip(corners, pool.map(lambda corner: measure(corner, settings), corners)))

        # Judge the damaged copies
        if arguments.selftest:
            corner = corners[0]
            own = own_timing(dumps[corner])
            source = arguments.views / f"{arguments.revision}_{corner}.lib"
            misses, _ = compare(corner, source, own, load)
            step(f"intact {shown(source)}: {'FAIL' if misses else 'pass'}")
            failures = [f"the intact view fails: {misses[0]}"] if misses else []
            for name, path, reason in damaged(source, folder / "selftest"):
                try:
                    misses, _ = compare(corner, path, own, load)
                except LibertyError as error:
                    misses = [str(error)]
                caught = [miss for miss in misses if reason in miss]
                if caught:
                    step(f"{name}: rejected as expected: {caught[0]}")
                else:
                    failures.append(f"{name}: {'passed' if not misses else 'failed for another reason: ' + misses[0]}")
                    step(f"{name}: NOT rejected as expected")
            if failures:
                raise CheckError("self-test: " + "; ".join(failures))
            step("PASS: the check passes the intact view and fails every damaged copy")
            return

        # Compare every corner
        results = {}
        failed = False
        for corner in corners:
            liberty = arguments.views / f"{arguments.revision}_{corner}.lib"
            if not liberty.is_file():
                raise CheckError(f"no view {shown(liberty)}; run make handoff first")
            own = own_timing(dumps[corner])
            if own["corner"] != corner:
                raise CheckError(f"{shown(dumps[corner])} is of corner {own['corner']}, not {corner}")
            try:
                misses, figures = compare(corner, liberty, own, load)
            except LibertyError as error:
                misses, figures = [str(error)], {"corner": corner}
                step(f"corner {corner}: FAIL, {error}")
            else:
                report(figures, misses)
            figures["misses"] = misses
            results[corner] = figures
            failed = failed or bool(misses)
        (folder / "figures.json").write_text(json.dumps({"tolerance_ps": TOLERANCE_PS, "corners": results},
                                                        indent=2) + "\n")
        step(f"figures in {shown(folder / 'figures.json')}")
        if failed:
            raise CheckError(f"the Liberty of {', '.join(c for c in corners if results[c]['misses'])} "
                             f"disagrees with the block")
        step(f"PASS: every arc within {TOLERANCE_PS:g} ps of the block's own timing at {', '.join(corners)}")
    except CheckError as error:
        step(f"FAIL: {error}")
        step(f"time {time.monotonic() - start:.0f} s")
        sys.exit(1)
    step(f"time {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main()
