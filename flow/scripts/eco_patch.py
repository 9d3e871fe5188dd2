#!/usr/bin/env python3
"""Logic patch for a functional ECO on a placed or routed database"""

import argparse
import gzip
import json
import random
import re
import sys
import time
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path

EVEN_BITS = 4096
BLOCKS = 192
BLOCK_BITS = 64
BIASES = [(1, False), (3, True), (3, False), (5, True), (5, False)]
SEEDS = ["spiht_enc_eco"]
WEAK_BITS = 64
CLONE_LIMIT = 4
GATING_CONE = 400
SCAN_ENABLE = "scan_en"
BUFFERS = ("BUF", "HB")
SCAN_FLOP_PINS = {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}
INVERTERS = ("INV", "CKINV")


class PatchError(Exception):
    pass


def step(message):
    print(message, flush=True)


# Liberty functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!()*&+|^']))")


def liberty_expression(text):
    # Turn a Liberty function into a Python expression on the words in v
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise PatchError(f"function '{text}' not understood at '{text[position:]}'")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    pins = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise PatchError(f"function '{text}' has unbalanced parentheses")
            result = f"({inner})"
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in pins:
                pins.append(token)
            result = f"v[{pins.index(token)}]"
        else:
            raise PatchError(f"function '{text}' has '{token}' out of place")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    expression = disjunction()
    if index != len(tokens):
        raise PatchError(f"function '{text}' has trailing tokens")
    return expression, pins


def read_liberty(paths, masters, cache):
    # Keep the output functions of the masters in use
    key = {str(path): path.stat().st_mtime for path in paths}
    if cache.is_file():
        saved = json.loads(cache.read_text())
        if saved.get("files") == key and set(masters) <= set(saved["cells"]):
            return saved["cells"]
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = None
        with opener(path, "rt", errors="replace") as file:
            for line in file:
                match = cell_pattern.match(line)
                if match and cell is None:
                    name = match.group(1)
                    cell = name if name in masters and name not in cells else "-"
                    cell_depth = depth
                    if cell != "-":
                        cells[cell] = {}
                elif cell and cell != "-":
                    match = pin_pattern.match(line)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    match = function_pattern.match(line)
                    if match and pin is not None:
                        cells[cell][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    cache.write_text(json.dumps({"files": key, "cells": cells}))
    return cells


# Netlists

class Cell:
    __slots__ = ("name", "master", "type", "x", "y", "status", "width", "height", "pins", "directions")

    def __init__(self, name, master, kind, x, y, status, width, height):
        self.name = name
        self.master = master
        self.type = kind
        self.x = x
        self.y = y
        self.status = status
        self.width = width
        self.height = height
        self.pins = {}
        self.directions = {}

    def center(self):
        return (self.x + self.width / 2, self.y + self.height / 2)


LIST_WORD = re.compile(r"\{([^{}]*)\}|(\S+)")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.net_types = {}
        cell = None
        with open(path) as file:
            for line in file:
                words = [match.group(1) if match.group(1) is not None else match.group(2)
                         for match in LIST_WORD.finditer(line)]
                if not words:
                    continue
                if words[0] == "pin":
                    cell.pins[words[1]] = words[3]
                    cell.directions[words[1]] = words[2]
                elif words[0] == "cell":
                    cell = Cell(words[1], words[2], words[3], int(words[4]), int(words[5]), words[6],
                                int(words[7]), int(words[8]))
                    self.cells[cell.name] = cell
                elif words[0] == "net":
                    self.net_types[words[1]] = words[2]
                elif words[0] == "port":
                    self.ports[words[1]] = (words[2], words[3] if len(words) > 3 else "")
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if not net:
                continue
            if direction == "INPUT":
                self.drivers[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if cell.directions[pin] == "OUTPUT":
                    self.drivers[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))


class PremapNetlist(Netlist):
    """The netlist that ABC maps, read from an RTLIL dump, with cells under their written names"""

    def __init__(self, path, written_of, directions):
        self.cells = {}
        self.ports = {}
        self.net_types = {}
        widths = {}
        parent = {}
        cells = []
        connections = []
        body = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "wire":
                name = words[-1]
                widths[name] = int(words[words.index("width") + 1]) if "width" in words else 1
                for direction in ("input", "output"):
                    if direction in words:
                        self.ports[name] = direction
            elif words[0] == "cell":
                body = (words[1][1:] if words[1].startswith("\\") else words[1], words[2], [])
                cells.append(body)
            elif words[0] == "connect" and body is not None:
                body[2].append((words[1], words[2:]))
            elif words[0] == "connect":
                connections.append(words[1:])
            elif words[0] == "end":
                body = None

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit
        for tokens in connections:
            tokens = list(tokens)
            left = signal_bits(tokens, widths)
            right = signal_bits(tokens, widths)
            for one, other in zip(left, right):
                if one[0] != "const" and other[0] != "const":
                    parent[find(one)] = find(other)
                elif one[0] != "const":
                    parent[find(one)] = other

        def net_name(bit):
            bit = find(bit)
            if bit[0] == "const":
                return f"$const{bit[1]}"
            return bit_label(bit, widths)
        ports = {}
        for name, direction in self.ports.items():
            for index in range(widths[name]):
                ports[bit_label((name, index), widths)] = ("INPUT" if direction == "input" else "OUTPUT",
                                                           net_name((name, index)))
        self.ports = ports
        for kind, name, pins in cells:
            plain = name[1:] if name.startswith("\\") else name
            plain = written_of.get(plain, plain)
            known = YOSYS_PINS.get(kind) or directions.get(kind, {})
            cell = Cell(plain, kind, "BLOCK" if kind.startswith("fakeram") else "CORE", 0, 0, "NONE", 0, 0)
            for pin, tokens in pins:
                bits = signal_bits(list(tokens), widths)
                pin = pin[1:]
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    cell.pins[label] = net_name(bit)
                    cell.directions[label] = known.get(label, known.get(pin, "INPUT"))
            self.cells[plain] = cell
        self.index()


def unescaped(name):
    # Database names escape the brackets that Verilog names hold
    return re.sub(r"\\(.)", r"\1", name)


def plain_register(text):
    # "\\u_x.count [3]" becomes "u_x.count[3]"
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text)


def signal_bits(tokens, widths):
    # Read one RTLIL signal from the front of tokens, as bits from the lowest
    token = tokens.pop(0)
    if token == "{":
        parts = []
        while tokens[0] != "}":
            parts.append(signal_bits(tokens, widths))
        tokens.pop(0)
        return [bit for part in reversed(parts) for bit in part]
    if "'" in token and token[0].isdigit():
        return [("const", value) for value in reversed(token.split("'", 1)[1])]
    select = None
    if tokens and tokens[0].startswith("["):
        select = tokens.pop(0)[1:-1]
    if select is None:
        return [(token, index) for index in range(widths.get(token, 1))]
    if ":" in select:
        high, low = map(int, select.split(":"))
        return [(token, index) for index in range(low, high + 1)]
    return [(token, int(select))]


def bit_label(bit, widths):
    name, index = bit
    plain = name[1:] if name.startswith("\\") else name
    return plain if widths.get(name, 1) == 1 else f"{plain}[{index}]"


def register_names(folder):
    # Give each flop of the written netlist every name of the register it holds
    # A flop named after its register keeps that name, with the mapped type
    # cut off. Others take the name of their output before mapping.
    widths = {}
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            parent[bit] = parent.get(parent[bit], parent[bit])
            bit = parent[bit]
        return bit

    for line in (folder / "wires.il").read_text().splitlines():
        words = line.split()
        if words and words[0] == "wire":
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            widths[words[-1]] = width
        elif words and words[0] == "connect":
            tokens = words[1:]
            left = signal_bits(tokens, widths)
            right = signal_bits(tokens, widths)
            for one, other in zip(left, right):
                if one[0] != "const" and other[0] != "const":
                    parent[find(one)] = find(other)
    names_of = defaultdict(set)
    for name, width in widths.items():
        if name.startswith("\\"):
            for index in range(width):
                names_of[find((name, index))].add(bit_label((name, index), widths))

    held = {}
    cell = None
    for line in (folder / "registers.il").read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "cell":
            cell = words[2][1:] if words[2].startswith("\\") else words[2]
        elif len(words) >= 3 and words[0] == "connect" and words[1] == "\\Q" and cell is not None:
            bits = signal_bits(words[2:], widths)
            label = plain_register(" ".join(words[2:]))
            held[cell] = (label, names_of.get(find(bits[0]), set()) | {label})
        elif words == ["end"]:
            cell = None
    header = re.compile(r"^  (\S+) (\S+)\s+\($")
    internal = [match.groups() for match in map(header.match, (folder / "1_2_yosys_internal.v").read_text().splitlines())
                if match]
    written = [match.groups() for match in map(header.match, (folder / "1_2_yosys.v").read_text().splitlines())
               if match]
    if len(internal) != len(written) or any(a[0] != b[0] for a, b in zip(internal, written)):
        raise PatchError(f"the two netlists in {folder} do not list the same cells in the same order")
    names = {}
    for (_, inner), (_, outer) in zip(internal, written):
        inner = inner[1:] if inner.startswith("\\") else inner
        outer = outer[1:] if outer.startswith("\\") else outer
        if inner in held:
            label, aliases = held[inner]
            if not re.fullmatch(r"_\d+_", outer):
                label = outer.split("$_", 1)[0]
            names[outer] = (label, aliases | {label})
    if len(names) != len(held):
        raise PatchError(f"{len(held) - len(names)} dumped flops of {folder} are not in its netlist")
    written_of = {}
    for (_, inner), (_, outer) in zip(internal, written):
        written_of[inner[1:] if inner.startswith("\\") else inner] = outer[1:] if outer.startswith("\\") else outer
    return names, written_of


def pair_registers(base_names, eco_names):
    # Label each ECO flop with the base register of its name, or of another of its names
    primary = {label for label, _ in base_names.values()}
    owner = defaultdict(set)
    for label, aliases in base_names.values():
        for alias in aliases:
            owner[alias].add(label)
    labels = {}
    taken = set()
    for cell, (label, _) in eco_names.items():
        if label in primary:
            labels[cell] = label
            taken.add(label)
    for cell, (label, aliases) in sorted(eco_names.items()):
        if cell in labels:
            continue
        matches = set().union(*(owner.get(alias, set()) for alias in aliases)) - taken
        labels[cell] = matches.pop() if len(matches) == 1 else label
        taken.add(labels[cell])
    return labels


# Simulation

YOSYS_GATES = {
    "$_BUF_": "A", "$_NOT_": "!A", "$_AND_": "A*B", "$_NAND_": "!(A*B)", "$_OR_": "A+B", "$_NOR_": "!(A+B)",
    "$_XOR_": "A^B", "$_XNOR_": "!(A^B)", "$_ANDNOT_": "A*!B", "$_ORNOT_": "A+!B",
    "$_MUX_": "(A*!S)+(B*S)", "$_NMUX_": "!((A*!S)+(B*S))", "$_AOI3_": "!((A*B)+C)", "$_OAI3_": "!((A+B)*C)",
    "$_AOI4_": "!((A*B)+(C*D))", "$_OAI4_": "!((A+B)*(C+D))",
}

YOSYS_PINS = {kind: {"Y": "OUTPUT"} for kind in YOSYS_GATES}

# Gates that ABC would map, as an AND or OR of two literals: operation and negations of A, B and Y
LOGIC_GATES = {
    "$_AND_": ("and", False, False, False), "$_NAND_": ("and", False, False, True),
    "$_OR_": ("or", False, False, False), "$_NOR_": ("or", False, False, True),
    "$_ANDNOT_": ("and", False, True, False), "$_ORNOT_": ("or", False, True, False),
}
XOR_GATES = ("$_XOR_", "$_XNOR_")


def leaf_value(name):
    # Random words for one input: even bits first, then blocks in which each
    # bus takes one bias, so that carries and wide conditions are reached
    generator = random.Random(f"{SEEDS[0]}/{name}")
    value = generator.getrandbits(EVEN_BITS)
    bus = re.sub(r"\[\d+\]$", "", name)
    biases = random.Random(f"{SEEDS[0]}/{bus}")
    for _ in range(BLOCKS):
        depth, dense = biases.choice(BIASES)
        word = generator.getrandbits(BLOCK_BITS)
        for _ in range(depth - 1):
            part = generator.getrandbits(BLOCK_BITS)
            word = word | part if dense else word & part
        value = (value << BLOCK_BITS) | word
    return value


WIDTH = EVEN_BITS + BLOCKS * BLOCK_BITS
MASK = (1 << WIDTH) - 1


def popcount(value):
    return bin(value).count("1")


class Model:
    """A netlist with the kind and function of every master"""

    def __init__(self, netlist, functions, register_of, holds):
        self.netlist = netlist
        self.register_of = register_of
        self.holds = holds
        self.kinds = {}
        self.evaluators = {}
        self.functions = {}
        for cell in netlist.cells.values():
            if cell.master not in self.kinds:
                self.kinds[cell.master] = self.classify(cell, functions.get(cell.master, {}))

    def classify(self, cell, functions):
        master = cell.master
        if master in YOSYS_GATES:
            functions = {"Y": YOSYS_GATES[master]}
        if cell.type == "BLOCK":
            return "macro"
        if master.startswith(("DFF", "SDF")):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(("DLL", "DHL")):
            return "latch"
        outputs = [pin for pin, direction in cell.directions.items() if direction == "OUTPUT"]
        if functions and all(pin in functions for pin in outputs):
            compiled = {}
            for pin, text in functions.items():
                expression, inputs = liberty_expression(text)
                compiled[pin] = (eval(f"lambda v, M: {expression}"), inputs)
            self.evaluators[master] = compiled
            self.functions[master] = tuple(sorted(functions.items()))
            return "comb"
        if not outputs:
            return "load"
        raise PatchError(f"no function for {master}")

    def kind(self, cell):
        return self.kinds[cell.master]

    def simulate(self, constants=None):
        # Evaluate every net from its leaves, with flops and latches as cut points
        constants = constants or {}
        netlist = self.netlist
        values = {"$const0": 0, "$const1": MASK, "$constx": 0, "$constz": 0}
        for name, (direction, net) in netlist.ports.items():
            if direction == "INPUT" and net:
                values[net] = self.holds[name] if name in self.holds else leaf_value(f"port:{name}")
        pending = []
        for cell in netlist.cells.values():
            kind = self.kind(cell)
            if kind == "flop":
                register = self.register_of.get(cell.name)
                if register in constants:
                    stored = MASK if constants[register] else 0
                else:
                    stored = leaf_value(f"reg:{register}" if register else f"flop:{netlist.name}:{cell.name}")
                if cell.pins.get("QN"):
                    values[cell.pins["QN"]] = MASK ^ stored
                if cell.pins.get("Q"):
                    values[cell.pins["Q"]] = stored
            elif kind in ("macro", "latch"):
                for pin, net in cell.pins.items():
                    if cell.directions[pin] == "OUTPUT":
                        values[net] = leaf_value(f"{kind}:{unescaped(cell.name)}/{pin}")
            elif kind in ("comb", "gate"):
                pending.append(cell)

        # Evaluate the gates in the order of their inputs
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for cell in pending:
            inputs = {net for pin, net in cell.pins.items()
                      if cell.directions[pin] != "OUTPUT" and net not in values and net in netlist.drivers}
            waiting[cell.name] = len(inputs)
            for net in inputs:
                readers[net].append(cell)
            if not inputs:
                ready.append(cell)
        done = 0
        while ready:
            cell = ready.pop()
            done += 1
            for net in self.evaluate(cell, values):
                for reader in readers.get(net, ()):
                    waiting[reader.name] -= 1
                    if waiting[reader.name] == 0:
                        ready.append(reader)
        if done != len(pending):
            stuck = [name for name, count in waiting.items() if count > 0][:20]
            raise PatchError(f"{len(pending) - done} gates of {netlist.name} are on a loop, e.g. {', '.join(stuck)}")
        return values

    def evaluate(self, cell, values):
        # A clock gate passes the clock while its enable or test enable is high
        written = []
        if self.kind(cell) == "gate":
            net = cell.pins.get("GCLK")
            if net:
                enable = values.get(cell.pins.get("ENA"), 0) | values.get(cell.pins.get("SE"), 0)
                values[net] = values.get(cell.pins.get("CLK"), 0) & enable
                written.append(net)
            return written
        for pin, (function, inputs) in self.evaluators[cell.master].items():
            net = cell.pins.get(pin)
            if net is not None:
                values[net] = function([values.get(cell.pins.get(name), 0) for name in inputs], MASK)
                written.append(net)
        return written


# Clock structure

def clock_source(netlist, kinds, net):
    # The clock gate or port behind a clock pin, through buffers and inverters
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return ("port", driver[1])
        cell = netlist.cells[driver[0]]
        if kinds(cell) == "gate":
            return ("gate", cell.name)
        if "A" not in cell.pins:
            return None
        net = cell.pins["A"]
    return None


def clock_leaves(netlist, kinds, root):
    # Nets below a gate or port, through buffers and inverter pairs, that clock flops
    if root[0] == "port":
        net = netlist.ports[root[1]][1]
    else:
        net = netlist.cells[root[1]].pins["GCLK"]
    leaves = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if inversions % 2 == 0 and any(cell != "port" and pin == "CLK" and kinds(netlist.cells[cell]) == "flop"
                                       for cell, pin in netlist.loads.get(net, ())):
            leaves.append(net)
        for cell_name, pin in netlist.loads.get(net, ()):
            if cell_name == "port":
                continue
            cell = netlist.cells[cell_name]
            if pin == "A" and cell.master.startswith(BUFFERS + INVERTERS) and "Y" in cell.pins:
                frontier.append((cell.pins["Y"], inversions + cell.master.startswith(INVERTERS)))
    return leaves


def gate_members(netlist, kinds, registers):
    # The registers and macro pins that each clock gate clocks
    members = defaultdict(set)
    for cell in netlist.cells.values():
        kind = kinds(cell)
        if kind == "flop":
            source = clock_source(netlist, kinds, cell.pins.get("CLK"))
            if source and source[0] == "gate":
                members[source[1]].add(registers.get(cell.name, cell.name))
        elif kind == "macro":
            for pin, net in cell.pins.items():
                if cell.directions[pin] == "INPUT":
                    source = clock_source(netlist, kinds, net)
                    if source and source[0] == "gate":
                        members[source[1]].add(f"{unescaped(cell.name)}/{pin}")
    return members


def pair_gates(base, eco, base_members, eco_members, base_kinds, eco_kinds):
    # Pair the clock gates by name, else by the registers that they clock
    base_gates = [cell.name for cell in base.cells.values() if base_kinds(cell) == "gate"]
    eco_gates = [cell.name for cell in eco.cells.values() if eco_kinds(cell) == "gate"]
    by_name = {unescaped(name): name for name in base_gates if not re.fullmatch(r"_\d+_", name)}
    pairs = {}
    for name in eco_gates:
        if not re.fullmatch(r"_\d+_", name) and unescaped(name) in by_name:
            pairs[name] = by_name[unescaped(name)]
    free = [name for name in base_gates if name not in set(pairs.values())]
    for name in eco_gates:
        if name in pairs:
            continue
        wanted = eco_members.get(name, set())
        scores = [(len(wanted & base_members.get(other, set())) / max(1, len(wanted | base_members.get(other, set()))),
                   other) for other in free]
        score, best = max(scores, default=(0, None))
        if best is None or score < 0.5:
            raise PatchError(f"ECO clock gate {name} ({len(wanted)} registers) has no base counterpart")
        pairs[name] = best
        free.remove(best)
    return pairs


def scan_load(netlist, kinds, cell_name, pin):
    # A load on the scan path only: SI, a lockup latch, scan_out, or a buffer feeding only those
    if cell_name == "port":
        return pin.startswith("scan_out")
    cell = netlist.cells.get(cell_name)
    if cell is None:
        return False
    kind = kinds(cell)
    if kind == "flop":
        return pin == "SI"
    if kind == "latch":
        return True
    if cell.master.startswith(BUFFERS + INVERTERS):
        loads = netlist.loads.get(cell.pins.get("Y"), [])
        return bool(loads) and all(scan_load(netlist, kinds, *load) for load in loads)
    return False


def clock_port(netlist, kinds, net):
    # Follow a clock net back through buffers, inverters and gates to its port
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        cell = netlist.cells[driver[0]]
        pin = "CLK" if kinds(cell) == "gate" else "A"
        if pin not in cell.pins:
            return None
        net = cell.pins[pin]
    return None


# Patch

class Source:
    """A netlist that the patch copies from, with its values"""

    def __init__(self, netlist, model, values):
        self.netlist = netlist
        self.model = model
        self.values = values
        self.resolved = {}


class Patch:
    def __init__(self, base, base_values, base_model, post, new_register_cells):
        self.base = base
        self.base_values = base_values
        self.base_model = base_model
        self.post = post
        self.new_register_cells = new_register_cells
        self.cells = {}
        self.connections = []
        self.port_moves = []
        self.new_flops = {}
        self.queue = []
        self.counter = 0
        self.places = {}
        self.net_values = {}
        self.post_by_value = None
        self.stage = "ties"

        # Index the base nets by value, clock and gate nets aside
        self.by_value = defaultdict(list)
        for net, value in base_values.items():
            if base.net_types.get(net) in ("CLOCK", "POWER", "GROUND") or net not in base.drivers:
                continue
            driver = base.drivers[net]
            if driver[0] != "port" and base_model.kind(base.cells[driver[0]]) in ("latch", "gate"):
                continue
            self.by_value[value].append(net)

    def new_name(self, kind):
        self.counter += 1
        return f"eco_{kind}_{self.counter}"

    def new_net(self, value, anchor):
        name = self.new_name("net")
        self.places[name] = anchor
        self.net_values[name] = value
        self.by_value[value].append(name)
        return name

    def location(self, net):
        if net in self.places:
            return self.places[net]
        driver = self.base.drivers.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.base.cells[driver[0]].center()

    def nearest(self, nets, anchor):
        if anchor is None or len(nets) == 1:
            return nets[0]

        def distance(net):
            place = self.location(net)
            if place is None:
                return float("inf")
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        return min(nets, key=distance)

    def add_cell(self, master, pins, anchor, kind, outputs, **more):
        name = self.new_name("flop" if kind == "flop" else "cell")
        self.cells[name] = dict(master=master, pins=pins, anchor=anchor, kind=kind, outputs=outputs, stage=self.stage,
                                **more)
        return name

    def invert(self, net, value, anchor):
        # An inverter on a net, shared by every reader that wants the other polarity
        if self.by_value.get(MASK ^ value):
            return self.nearest(self.by_value[MASK ^ value], anchor)
        output = self.new_net(MASK ^ value, anchor)
        self.add_cell("INVx1_ASAP7_75t_L", {"A": net, "Y": output}, anchor, "inverter", {"Y"})
        return output

    def available(self, value):
        return bool(self.by_value.get(value))

    def other_source(self, source, value, memo):
        # The mapped ECO net with this function, where it costs less to copy
        if source is self.post or self.post_by_value is None:
            return None
        for net, invert in ((self.post_by_value.get(value), False), (self.post_by_value.get(MASK ^ value), True)):
            if net is not None:
                return net, invert, self.cost(self.post, net, invert, memo)
        return None

    def resolve(self, source, net, anchor, invert=False):
        # Give a base or new net with the function of a source net, or its inverse
        key = (net, invert)
        if key in source.resolved:
            return source.resolved[key]
        value = source.values.get(net, 0) ^ (MASK if invert else 0)
        driver = source.netlist.drivers.get(net)
        cell = None if driver is None or driver[0] == "port" else source.netlist.cells[driver[0]]
        kind = source.model.kind(cell) if cell else "port"
        leaf = kind in ("port", "flop", "macro", "latch")
        weak = popcount(value) < WEAK_BITS or popcount(value) > WIDTH - WEAK_BITS
        constant = net.startswith("$const") or (kind == "comb" and not [
            pin for pin in cell.pins if cell.directions[pin] != "OUTPUT"])
        if not constant and (leaf or not weak) and self.available(value):
            chosen = self.nearest(self.by_value[value], anchor)
        elif constant:
            level = value == MASK
            pin = "H" if level else "L"
            chosen = self.new_net(value, anchor)
            self.add_cell("TIEHIx1_ASAP7_75t_L" if level else "TIELOx1_ASAP7_75t_L", {pin: chosen}, anchor, "tie", {pin})
        elif kind == "flop":
            output = self.add_flop(source.model.register_of.get(cell.name), anchor)
            stored = source.values.get(cell.pins.get("QN"), 0)
            chosen = output if value == stored else self.invert(output, stored, anchor)
        elif leaf:
            raise PatchError(f"{source.netlist.name} net {net} comes from {kind} "
                             f"{driver[1] if kind == 'port' else driver[0]}, which the base lacks")
        elif not weak and self.available(MASK ^ value):
            chosen = self.invert(self.nearest(self.by_value[MASK ^ value], anchor), MASK ^ value, anchor)
        elif cell.master not in ("$_BUF_", "$_NOT_") and self.cheaper_elsewhere(source, net, invert, value):
            other, other_invert = self.cheaper_elsewhere(source, net, invert, value)
            chosen = self.resolve(self.post, other, anchor, other_invert)
        elif cell.master in ("$_BUF_", "$_NOT_"):
            chosen = self.resolve(source, cell.pins["A"], anchor, invert ^ (cell.master == "$_NOT_"))
        elif cell.master in LOGIC_GATES:
            chosen = self.build_logic(source, cell, anchor, invert, value)
        elif cell.master in XOR_GATES:
            inputs = [self.resolve(source, cell.pins[pin], anchor) for pin in ("A", "B")]
            parity = invert ^ (cell.master == "$_XNOR_")
            chosen = self.new_net(value, anchor)
            self.add_cell("XNOR2x2_ASAP7_75t_L" if parity else "XOR2x2_ASAP7_75t_L",
                          {"A": inputs[0], "B": inputs[1], "Y": chosen}, anchor, "copy", {"Y"})
        elif cell.master in ("$_MUX_", "$_NMUX_"):
            select = self.resolve(source, cell.pins["S"], anchor)
            unselect = self.resolve(source, cell.pins["S"], anchor, True)
            high = self.resolve(source, cell.pins["B"], anchor)
            low = self.resolve(source, cell.pins["A"], anchor)
            chosen = self.new_net(value, anchor)
            inverted = invert ^ (cell.master == "$_NMUX_")
            self.add_cell("AOI22x1_ASAP7_75t_L" if inverted else "AO22x1_ASAP7_75t_L",
                          {"A1": select, "A2": high, "B1": unselect, "B2": low, "Y": chosen}, anchor, "copy", {"Y"})
        elif cell.master.startswith("$_"):
            raise PatchError(f"no kit cell for {cell.master}")
        else:
            chosen = self.copy_cell(source, cell, net, anchor)
            if invert:
                chosen = self.invert(chosen, MASK ^ value, anchor)
        source.resolved[key] = chosen
        return chosen

    def cheaper_elsewhere(self, source, net, invert, value):
        memo = {}
        found = self.other_source(source, value, memo)
        if found is None:
            return None
        other, other_invert, price = found
        if price < self.cost(source, net, invert, {}):
            return other, other_invert
        return None

    def cost(self, source, net, invert, memo):
        # Roughly how many new cells a resolve would make
        key = (net, invert)
        if key in memo:
            return memo[key]
        memo[key] = 0
        value = source.values.get(net, 0) ^ (MASK if invert else 0)
        driver = source.netlist.drivers.get(net)
        if self.available(value) or (net, invert) in source.resolved:
            result = 0
        elif self.available(MASK ^ value):
            result = 1
        elif driver and driver[0] != "port" and source.model.kind(source.netlist.cells[driver[0]]) == "flop":
            result = 0 if source.netlist.cells[driver[0]].pins.get("QN") == net and not invert else 1
        elif driver is None or driver[0] == "port" or source.model.kind(source.netlist.cells[driver[0]]) != "comb":
            result = 2
        else:
            cell = source.netlist.cells[driver[0]]
            inputs = [pin_net for pin, pin_net in cell.pins.items() if cell.directions[pin] != "OUTPUT"]
            if cell.master in ("$_BUF_", "$_NOT_"):
                result = self.cost(source, inputs[0], invert ^ (cell.master == "$_NOT_"), memo)
            elif cell.master.startswith("$_"):
                result = 1 + sum(min(self.cost(source, other, False, memo), self.cost(source, other, True, memo))
                                 for other in inputs)
            else:
                result = 1 + invert + sum(self.cost(source, other, False, memo) for other in inputs)
        memo[key] = result
        return result

    def build_logic(self, source, cell, anchor, invert, value):
        # An AND or OR of two literals, as whichever kit cell needs fewer inverters
        operation, negated_a, negated_b, negated_out = LOGIC_GATES[cell.master]
        output_inverted = negated_out ^ invert
        literals = [(cell.pins["A"], negated_a), (cell.pins["B"], negated_b)]

        memo = {}

        def missing(options):
            return sum(self.cost(source, net, negated, memo) for net, negated in options)
        plain = literals
        flipped = [(net, not negated) for net, negated in literals]
        if operation == "and":
            choices = [(plain, "NAND2x1" if output_inverted else "AND2x2"),
                       (flipped, "OR2x2" if output_inverted else "NOR2x1")]
        else:
            choices = [(plain, "NOR2x1" if output_inverted else "OR2x2"),
                       (flipped, "AND2x2" if output_inverted else "NAND2x1")]
        options, master = min(choices, key=lambda choice: missing(choice[0]))
        inputs = [self.resolve(source, net, anchor, negated) for net, negated in options]
        output = self.new_net(value, anchor)
        self.add_cell(f"{master}_ASAP7_75t_L", {"A": inputs[0], "B": inputs[1], "Y": output}, anchor, "copy", {"Y"})
        return output

    def copy_cell(self, source, cell, net, anchor):
        # Copy a kit cell and resolve its inputs
        pins = {}
        for pin, pin_net in cell.pins.items():
            if cell.directions[pin] != "OUTPUT":
                pins[pin] = self.resolve(source, pin_net, anchor)
        outputs = set()
        for pin, pin_net in cell.pins.items():
            if cell.directions[pin] == "OUTPUT":
                pins[pin] = self.new_net(source.values.get(pin_net, 0), anchor)
                source.resolved[(pin_net, False)] = pins[pin]
                outputs.add(pin)
        self.add_cell(cell.master, pins, anchor, "copy", outputs, source=cell.name)
        return source.resolved[(net, False)]

    def add_flop(self, register, anchor):
        # A new register takes its next state from the mapped ECO netlist
        if register in self.new_flops:
            return self.cells[self.new_flops[register]]["pins"]["QN"]
        source_cell = self.post.netlist.cells.get(self.new_register_cells.get(register, ""))
        if source_cell is None:
            raise PatchError(f"register {register} is in neither the base nor the mapped ECO netlist")
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", source_cell.master)
        if not match:
            raise PatchError(f"new register {register} maps to {source_cell.master}, which has no scan twin")
        output = self.new_net(self.post.values.get(source_cell.pins["QN"], 0), anchor)
        self.post.resolved[(source_cell.pins["QN"], False)] = output
        name = self.add_cell(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", {"QN": output}, anchor, "flop",
                             {"QN"}, register=register, source=source_cell.name)
        self.new_flops[register] = name
        self.queue.append(name)
        return output


def fanin_cone(base, kinds, end_pins):
    # The gates behind the changed end points, back to flops, ports and macros
    cone = set()
    stack = [base.cells[cell].pins.get(pin) if cell != "port" else base.ports[pin][1] for cell, pin in end_pins]
    while stack:
        net = stack.pop()
        driver = base.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in cone:
            continue
        cell = base.cells[driver[0]]
        if kinds(cell) != "comb" or not [pin for pin in cell.pins if cell.directions[pin] != "OUTPUT"]:
            continue
        cone.add(cell.name)
        stack.extend(net for pin, net in cell.pins.items() if cell.directions[pin] != "OUTPUT")
    return cone


class Region:
    """The gates behind the changed end points, evaluated with some inputs replaced"""

    def __init__(self, base, model, values, cells, end_points, targets):
        self.base = base
        self.model = model
        self.values = dict(values)
        self.end_points = end_points
        self.targets = targets
        self.cells = cells
        self.overrides = {}
        outputs = {net: name for name in cells for pin, net in base.cells[name].pins.items()
                   if base.cells[name].directions[pin] == "OUTPUT"}
        order = []
        done = set()
        for start in sorted(cells):
            stack = [(start, False)]
            while stack:
                current, expanded = stack.pop()
                if current in done:
                    continue
                if expanded:
                    done.add(current)
                    order.append(current)
                    continue
                stack.append((current, True))
                cell = base.cells[current]
                for pin, net in cell.pins.items():
                    if cell.directions[pin] != "OUTPUT" and net in outputs and outputs[net] not in done:
                        stack.append((outputs[net], False))
        self.rank = {name: index for index, name in enumerate(order)}
        self.readers = defaultdict(list)
        for name in cells:
            cell = base.cells[name]
            for pin, net in cell.pins.items():
                if cell.directions[pin] != "OUTPUT":
                    self.readers[net].append((name, pin))
        self.end_readers = defaultdict(list)
        for index, (consumer, base_net, _) in enumerate(end_points):
            self.end_readers[base_net].append(index)
        self.ends = [self.values.get(base_net, 0) for _, base_net, _ in end_points]
        self.distance = sum(popcount(value ^ target) for value, target in zip(self.ends, targets))
        self.pins = [(name, pin, net) for net, items in self.readers.items() for name, pin in items]
        self.pins += [(consumer[0], consumer[1], base_net) for consumer, base_net, _ in end_points]
        self.end_index = {consumer: index for index, (consumer, _, _) in enumerate(end_points)}

    def trial(self, pins):
        # Values and distance with more inputs replaced, the accepted ones kept
        overrides = dict(self.overrides)
        overrides.update(pins)
        values = {}
        ends = {}
        pending = set()
        for (name, pin), value in pins.items():
            if name in self.cells:
                pending.add(name)
            if (name, pin) in self.end_index:
                ends[self.end_index[(name, pin)]] = value

        def value_of(name, pin, net):
            if (name, pin) in overrides:
                return overrides[(name, pin)]
            return values[net] if net in values else self.values.get(net, 0)
        import heapq
        heap = [(self.rank[name], name) for name in pending]
        heapq.heapify(heap)
        queued = set(pending)
        while heap:
            _, name = heapq.heappop(heap)
            cell = self.base.cells[name]
            for pin, (function, inputs) in self.model.evaluators[cell.master].items():
                net = cell.pins.get(pin)
                if net is None:
                    continue
                value = function([value_of(name, input_pin, cell.pins.get(input_pin)) for input_pin in inputs], MASK)
                if value == values.get(net, self.values.get(net, 0)):
                    continue
                values[net] = value
                for reader, reader_pin in self.readers.get(net, ()):
                    if reader not in queued:
                        queued.add(reader)
                        heapq.heappush(heap, (self.rank[reader], reader))
                for index in self.end_readers.get(net, ()):
                    consumer = self.end_points[index][0]
                    if consumer not in overrides:
                        ends[index] = value
        distance = self.distance
        for index, value in ends.items():
            distance += popcount(value ^ self.targets[index]) - popcount(self.ends[index] ^ self.targets[index])
        return distance, values, ends

    def accept(self, pins, values, ends, distance):
        self.overrides.update(pins)
        self.values.update(values)
        for index, value in ends.items():
            self.ends[index] = value
        self.distance = distance


DUALS = {"AND2x2": "NOR2x1", "OR2x2": "NAND2x1", "NAND2x1": "OR2x2", "NOR2x1": "AND2x2"}
WIDER = {"AND2x2": "AND3x1", "AND3x1": "AND4x1", "OR2x2": "OR3x1", "OR3x1": "OR4x1"}


def tidy(patch):
    # Fold the new cells where a smaller set of cells gives the same function
    # Inverter pairs go, a gate whose inputs both come through inverters
    # becomes its dual, and a chain of ANDs or ORs becomes one wider gate.
    cells = patch.cells
    removed = 0
    while True:
        drivers = {}
        readers = defaultdict(list)
        for name, cell in cells.items():
            for pin, net in cell["pins"].items():
                if pin in cell["outputs"]:
                    drivers[net] = name
                else:
                    readers[net].append((name, pin))
        for cell_name, pin, net in patch.connections:
            readers[net].append((cell_name, pin))
        for port, net in patch.port_moves:
            readers[net].append(("port", port))

        def only(net):
            return len(readers.get(net, [])) == 1 and net in drivers

        def master(name):
            return cells[name]["master"].rsplit("_ASAP7", 1)[0]
        changed = False
        for name in list(cells):
            cell = cells.get(name)
            if cell is None or cell["kind"] == "flop":
                continue
            kind = master(name)
            if kind == "INVx1":
                inner = drivers.get(cell["pins"]["A"])
                if inner and master(inner) == "INVx1" and only(cell["pins"]["A"]):
                    source = cells[inner]["pins"]["A"]
                    output = cell["pins"]["Y"]
                    for reader, pin in readers.get(output, []):
                        if reader in cells:
                            cells[reader]["pins"][pin] = source
                    patch.connections = [(c, p, source if n == output else n) for c, p, n in patch.connections]
                    patch.port_moves = [(c, source if n == output else n) for c, n in patch.port_moves]
                    del cells[name], cells[inner]
                    removed += 2
                    changed = True
                    break
            if kind in DUALS:
                inputs = [cell["pins"]["A"], cell["pins"]["B"]]
                inverters = [drivers.get(net) for net in inputs]
                if all(inverter and master(inverter) == "INVx1" and only(net)
                       for inverter, net in zip(inverters, inputs)):
                    cell["pins"]["A"] = cells[inverters[0]]["pins"]["A"]
                    cell["pins"]["B"] = cells[inverters[1]]["pins"]["A"]
                    cell["master"] = f"{DUALS[kind]}_ASAP7_75t_L"
                    del cells[inverters[0]], cells[inverters[1]]
                    removed += 2
                    changed = True
                    break
            if kind in WIDER:
                family = kind[:2] if kind.startswith("OR") else kind[:3]
                pins = [pin for pin in ("A", "B", "C", "D") if pin in cell["pins"]]
                for pin in pins:
                    inner = drivers.get(cell["pins"][pin])
                    if inner and only(cell["pins"][pin]) and master(inner) in ("AND2x2", "OR2x2") \
                            and master(inner).startswith(family) and kind in WIDER and inner != name:
                        extra = [cells[inner]["pins"]["A"], cells[inner]["pins"]["B"]]
                        rest = [cell["pins"][other] for other in pins if other != pin]
                        nets = rest + extra
                        if len(nets) > 4:
                            continue
                        wider = {3: f"{family}3x1", 4: f"{family}4x1"}[len(nets)]
                        output = cell["pins"]["Y"]
                        cell["pins"] = dict(zip(("A", "B", "C", "D"), nets))
                        cell["pins"]["Y"] = output
                        cell["master"] = f"{wider}_ASAP7_75t_L"
                        del cells[inner]
                        removed += 1
                        changed = True
                        break
                if changed:
                    break
        if not changed:
            return removed


def verify(base, eco, functions, holds, base_registers, eco_model, patch, removed, end_points):
    # Simulate the patched base against the ECO netlist with fresh values
    directions = {}
    for netlist in (base, eco):
        for cell in netlist.cells.values():
            directions.setdefault(cell.master, {}).update(cell.directions)
    patched = Netlist.__new__(Netlist)
    patched.name = "patched"
    patched.net_types = base.net_types
    patched.ports = dict(base.ports)
    patched.cells = {}
    for name, cell in base.cells.items():
        if name in removed:
            continue
        copy = Cell(name, cell.master, cell.type, cell.x, cell.y, cell.status, cell.width, cell.height)
        copy.pins = dict(cell.pins)
        copy.directions = cell.directions
        patched.cells[name] = copy
    registers = dict(base_registers)
    for name, cell in patch.cells.items():
        copy = Cell(name, cell["master"], "CORE", 0, 0, "PLACED", 0, 0)
        copy.pins = dict(cell["pins"])
        known = directions.get(cell["master"]) or SCAN_FLOP_PINS
        copy.directions = {pin: known.get(pin, "OUTPUT" if pin in cell["outputs"] else "INPUT") for pin in copy.pins}
        patched.cells[name] = copy
        if cell["kind"] == "flop":
            registers[name] = cell["register"]
    for cell_name, pin, net in patch.connections:
        patched.cells[cell_name].pins[pin] = net
    for port, net in patch.port_moves:
        patched.ports[port] = (patched.ports[port][0], net)
    patched.index()
    patched_model = Model(patched, functions, registers, holds)
    SEEDS.insert(0, SEEDS[0] + "/check")
    try:
        patched_values = patched_model.simulate()
        eco_values = eco_model.simulate()
    except PatchError as error:
        names = re.findall(r"eco_\w+", str(error))
        steps = sorted({patch.cells[name]["stage"] for name in names if name in patch.cells})
        raise PatchError(f"{error} (made by: {', '.join(steps)})")
    finally:
        SEEDS.pop(0)
    by_register = {register: name for name, register in registers.items()}
    failures = []
    for (kind, name), (consumer, _, eco_net) in end_points.items():
        if kind == "reg":
            cell = patched.cells.get(by_register.get(name, ""))
            net = cell.pins.get("D") if cell else None
        elif kind == "port":
            net = patched.ports[name][1]
        else:
            net = patched.cells[consumer[0]].pins.get(consumer[1])
        if patched_values.get(net, 0) != eco_values.get(eco_net, 0):
            failures.append(f"{kind} {name}")
    for register, name in patch.new_flops.items():
        source = eco.cells[patch.new_register_cells[register]]
        if patched_values.get(patch.cells[name]["pins"].get("D"), 0) != eco_values.get(source.pins["D"], 0):
            failures.append(f"new register {register}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compute the logic patch that turns a base database into the ECO netlist.")
    parser.add_argument("--base", type=Path, required=True, help="dump of the base database")
    parser.add_argument("--base-names", type=Path, required=True, help="register names of the base synthesis")
    parser.add_argument("--eco", type=Path, required=True, help="dump of the ECO netlist")
    parser.add_argument("--eco-names", type=Path, required=True, help="register names of the ECO synthesis")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=["scan_in*", "scan_out*"], help="ports that scan adds or rewires")
    parser.add_argument("--patch", type=Path, required=True, help="Tcl patch to write")
    parser.add_argument("--report", type=Path, required=True, help="JSON summary to write")
    parser.add_argument("--sweep", action="store_true",
                        help="remove the base cells left without loads, which otherwise stay where they are")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)
    start = time.monotonic()

    # Read both netlists and the register names
    base = Netlist(arguments.base)
    base.name = "base"
    eco = Netlist(arguments.eco)
    eco.name = "eco"
    base_names, _ = register_names(arguments.base_names)
    eco_names, eco_written = register_names(arguments.eco_names)
    directions = {}
    for cell in eco.cells.values():
        directions.setdefault(cell.master, {}).update(cell.directions)
    premap = PremapNetlist(arguments.eco_names / "premap.il", eco_written, directions)
    premap.name = "premap"
    masters = {cell.master for netlist in (base, eco, premap) for cell in netlist.cells.values()}
    masters |= {f"{name}_ASAP7_75t_L" for name in ("INVx1", "TIELOx1", "TIEHIx1", "AND2x2", "AND3x1", "AND4x1", "OR2x2",
                                                  "OR3x1", "OR4x1", "NAND2x1", "NOR2x1", "XOR2x2", "XNOR2x2",
                                                  "AO22x1", "AOI22x1", "AOI21x1", "OAI21x1", "OAI22x1")}
    functions = read_liberty(arguments.liberty, masters, arguments.report.with_name("functions.json"))
    step(f"read {len(base.cells)} base cells, {len(eco.cells)} ECO cells, "
         f"{len(base_names)} and {len(eco_names)} register names ({time.monotonic() - start:.0f} s)")

    # Name the registers on both sides
    base_registers = {cell: base_names[unescaped(cell)][0] for cell in base.cells if unescaped(cell) in base_names}
    eco_labels = pair_registers(base_names, eco_names)
    eco_registers = {cell: eco_labels[unescaped(cell)] for cell in eco.cells if unescaped(cell) in eco_labels}
    if len(eco_registers) != len(eco_labels):
        raise PatchError(f"{len(eco_labels) - len(eco_registers)} ECO flops are not in the ECO netlist dump")
    for cell, label in sorted(eco_registers.items()):
        if label != eco_names[unescaped(cell)][0]:
            step(f"  ECO register {eco_names[unescaped(cell)][0]} is the base's {label}")
    holds = {SCAN_ENABLE: 0}
    base_model = Model(base, functions, base_registers, holds)
    eco_model = Model(eco, functions, eco_registers, holds)
    premap_registers = {cell: eco_labels[unescaped(cell)] for cell in premap.cells if unescaped(cell) in eco_labels}
    premap_model = Model(premap, functions, premap_registers, holds)
    unnamed = [cell.name for cell in base.cells.values()
               if base_model.kind(cell) == "flop" and cell.name not in base_registers]
    if unnamed:
        raise PatchError(f"{len(unnamed)} base flops have no register name, e.g. {', '.join(unnamed[:5])}")
    base_by_register = {register: cell for cell, register in base_registers.items()}
    eco_by_register = {register: cell for cell, register in eco_registers.items()}
    added = sorted(set(eco_by_register) - set(base_by_register))
    dropped = sorted(set(base_by_register) - set(eco_by_register))
    step(f"registers: {len(base_by_register)} base, {len(eco_by_register)} ECO, {len(added)} new, {len(dropped)} gone")

    # Pair the clock gates
    base_members = gate_members(base, base_model.kind, base_registers)
    eco_members = gate_members(eco, eco_model.kind, eco_registers)
    gate_pairs = pair_gates(base, eco, base_members, eco_members, base_model.kind, eco_model.kind)
    base_gate_of = {base_gate: eco_gate for eco_gate, base_gate in gate_pairs.items()}
    step(f"clock gates: {len(gate_pairs)} paired")

    # List the end points with their base pin, base net and ECO net
    end_points = {}
    for eco_gate, base_gate in gate_pairs.items():
        end_points[("gate", base_gate)] = ((base_gate, "ENA"), base.cells[base_gate].pins.get("ENA"),
                                           eco.cells[eco_gate].pins.get("ENA"))
    clock_changes = []
    for register, eco_cell in eco_by_register.items():
        if register not in base_by_register:
            continue
        base_cell = base.cells[base_by_register[register]]
        eco_flop = eco.cells[eco_cell]
        end_points[("reg", register)] = ((base_cell.name, "D"), base_cell.pins.get("D"), eco_flop.pins.get("D"))
        base_clock = clock_source(base, base_model.kind, base_cell.pins.get("CLK"))
        eco_clock = clock_source(eco, eco_model.kind, eco_flop.pins.get("CLK"))
        if eco_clock and eco_clock[0] == "gate":
            eco_clock = ("gate", gate_pairs[eco_clock[1]])
        if base_clock != eco_clock:
            clock_changes.append(register)
    if clock_changes:
        raise PatchError(f"{len(clock_changes)} registers change clock, e.g. {', '.join(clock_changes[:5])}")
    for cell in eco.cells.values():
        if eco_model.kind(cell) != "macro":
            continue
        if cell.name not in base.cells:
            raise PatchError(f"macro {cell.name} is not in the base")
        for pin, net in cell.pins.items():
            if cell.directions[pin] != "OUTPUT":
                end_points[("macro", f"{cell.name}/{pin}")] = ((cell.name, pin), base.cells[cell.name].pins.get(pin), net)
    for name, (direction, net) in eco.ports.items():
        if direction == "OUTPUT" and not any(fnmatch(name, pattern) for pattern in arguments.inserted):
            end_points[("port", name)] = (("port", name), base.ports[name][1], net)

    # Hold each register that the ECO drops at the constant that fits best
    # A register that the ECO ties off or no longer reads disappears from its
    # netlist, so the base logic behind it is kept with its output tied.
    eco_values = eco_model.simulate()

    def differing(constants):
        values = base_model.simulate(constants)
        return values, sorted(key for key, (_, base_net, eco_net) in end_points.items()
                              if values.get(base_net, 0) != eco_values.get(eco_net, 0))
    constants = {register: 0 for register in dropped}
    base_values, changed = differing(constants)
    for register in dropped:
        trial = dict(constants, **{register: 1})
        trial_values, trial_changed = differing(trial)
        if len(trial_changed) < len(changed):
            constants, base_values, changed = trial, trial_values, trial_changed

    # Leave alone each dropped register that no end point sees once the others are held
    # Such a register is read only through logic that the held ones switch
    # off, so it stays as it is and nothing of its cone is touched.
    for register in dropped:
        trial = {name: value for name, value in constants.items() if name != register}
        trial_values, trial_changed = differing(trial)
        if trial_changed == changed:
            constants, base_values = trial, trial_values
    for register in dropped:
        if register in constants:
            step(f"  register {register} is gone, its output held at {constants[register]}")
        else:
            step(f"  register {register} is gone, and no end point sees it once the others are held")
    step(f"end points that change: {len(changed)} ({time.monotonic() - start:.0f} s)")
    for kind, name in changed:
        step(f"  {kind} {name}")

    # Tie the dropped registers' outputs
    post = Source(eco, eco_model, eco_values)
    patch = Patch(base, base_values, base_model, post, eco_by_register)
    patch.post_by_value = {}
    for net, value in eco_values.items():
        driver = eco.drivers.get(net)
        if driver and driver[0] != "port" and eco_model.kind(eco.cells[driver[0]]) == "comb":
            patch.post_by_value.setdefault(value, net)
    kinds = base_model.kind
    for register in constants:
        flop = base.cells[base_by_register[register]]
        output = flop.pins.get("QN")
        level = 1 - constants[register]
        pin = "H" if level else "L"
        net = patch.new_net(MASK if level else 0, flop.center())
        patch.add_cell("TIEHIx1_ASAP7_75t_L" if level else "TIELOx1_ASAP7_75t_L", {pin: net}, flop.center(), "tie", {pin})
        for load in base.loads.get(output, []):
            if scan_load(base, kinds, *load):
                continue
            if load[0] != "port" and base.cells[load[0]].master.startswith(BUFFERS + INVERTERS) and any(
                    scan_load(base, kinds, *item) for item in base.loads.get(base.cells[load[0]].pins.get("Y"), [])):
                raise PatchError(f"buffer {load[0]} carries both the scan path and the logic of {register}")
            patch.connections.append((load[0], load[1], net))

    # Find where the ECO's new conditions enter unchanged logic
    # A gate of the unmapped ECO netlist that joins a signal the base has to
    # one it lacks, such as a mask on an adder input, marks a place where the
    # base's gates may read the new signal in place of the old one. Each such
    # replacement is kept only if it brings the changed end points closer to
    # the ECO's values, so the gates that ABC restructured around the change
    # are reused as they stand.
    changed_points = [end_points[key] for key in changed]
    end_pins = {consumer for consumer, _, _ in changed_points}
    cells = fanin_cone(base, kinds, end_pins)
    targets = [eco_values.get(eco_net, 0) for _, _, eco_net in changed_points]
    region = Region(base, base_model, base_values, cells, changed_points, targets)
    premap_values = premap_model.simulate()
    known = {value for value, nets in patch.by_value.items() if nets}
    premap_ends = []
    for kind, name in changed:
        if kind == "reg":
            cell = premap.cells.get(unescaped(eco_by_register.get(name, "")))
            premap_ends.append(cell.pins.get("D") if cell else None)
        elif kind == "gate":
            eco_gate = unescaped(base_gate_of[name])
            premap_ends.append(premap.cells[eco_gate].pins.get("ENA") if eco_gate in premap.cells else None)
        elif kind == "macro":
            instance, pin = name.split("/", 1)
            premap_ends.append(premap.cells[unescaped(instance)].pins.get(pin) if unescaped(instance) in premap.cells else None)
        else:
            premap_ends.append(premap.ports.get(name, (None, None))[1])
    premap_cone = []
    seen = set()
    stack = [net for net in premap_ends if net]
    while stack:
        net = stack.pop()
        driver = premap.drivers.get(net)
        if net in seen or driver is None or driver[0] == "port":
            continue
        seen.add(net)
        cell = premap.cells[driver[0]]
        if premap_model.kind(cell) != "comb":
            continue
        inputs = [pin_net for pin, pin_net in cell.pins.items() if cell.directions[pin] != "OUTPUT"]
        stack.extend(inputs)
        premap_cone.append((net, inputs))

    # Note the gates whose old function logic outside the changed cones reads
    old_needed = set()
    stack = [name for name in cells if any(
        load not in end_pins and load[0] not in cells
        for pin, net in base.cells[name].pins.items() if base.cells[name].directions[pin] == "OUTPUT"
        for load in base.loads.get(net, ()))]
    while stack:
        name = stack.pop()
        if name in old_needed:
            continue
        old_needed.add(name)
        cell = base.cells[name]
        for pin, net in cell.pins.items():
            driver = base.drivers.get(net)
            if cell.directions[pin] != "OUTPUT" and driver and driver[0] in cells:
                stack.append(driver[0])
    step(f"gates behind the changed end points: {len(cells)}, {len(old_needed)} of them shared, "
         f"distance {region.distance} bits")

    # Keep the replacements that need no copy of a shared gate, then those that need a few
    # Each round may use the signals that the rounds before made, such as a
    # masked sum that a later mask reads.
    accepted = []
    clones = set()
    for round_number in range(1, 5):
        known = {value for value, nets in patch.by_value.items() if nets}
        known |= set(region.values.values())
        known |= {premap_values.get(net, 0) for net, _, _ in accepted}
        candidates = set()
        for net, inputs in premap_cone:
            value = premap_values.get(net, 0)
            if value in known or (MASK ^ value) in known:
                continue
            for old in inputs:
                old_value = premap_values.get(old, 0)
                if popcount(old_value) in (0, WIDTH):
                    continue
                if (old_value in known or (MASK ^ old_value) in known) and any(
                        premap_values.get(other, 0) not in known and (MASK ^ premap_values.get(other, 0)) not in known
                        for other in inputs if other != old):
                    candidates.add((old_value, net))
        readers = defaultdict(list)
        for cell_name, pin, net in region.pins:
            if (cell_name, pin) not in region.overrides:
                readers[region.values.get(net, 0)].append((cell_name, pin))
        before = len(accepted)
        for allowed in (0, CLONE_LIMIT):
            for old_value, net in sorted(candidates, key=lambda item: item[1]):
                value = premap_values.get(net, 0)
                pins = {pin: value for pin in readers.get(old_value, [])}
                pins.update({pin: MASK ^ value for pin in readers.get(MASK ^ old_value, [])})
                if not allowed:
                    pins = {pin: pin_value for pin, pin_value in pins.items() if pin[0] not in old_needed}
                if not pins or any(pin in region.overrides for pin in pins):
                    continue
                distance, values, ends = region.trial(pins)
                if distance >= region.distance:
                    continue
                shared = {base.drivers[changed_net][0] for changed_net in values
                          if base.drivers[changed_net][0] in old_needed} - clones
                shared |= {name for name, _ in pins if name in old_needed} - clones
                if len(shared) > allowed:
                    continue
                clones |= shared
                region.accept(pins, values, ends, distance)
                accepted.append((net, sorted(pins), round_number))
        step(f"round {round_number}: {len(candidates)} replacements tried, {len(accepted) - before} kept, "
             f"distance {region.distance} bits ({time.monotonic() - start:.0f} s)")
        if len(accepted) == before or region.distance == 0:
            break

    # Clone the changed gates whose old function other logic still reads
    # A gate that feeds logic outside the changed cones keeps its inputs and
    # loads, and a copy with the new inputs serves the changed side.
    changed_cells = {name for name in cells if any(
        region.values.get(net, 0) != base_values.get(net, 0)
        for pin, net in base.cells[name].pins.items() if base.cells[name].directions[pin] == "OUTPUT")}
    changed_cells |= {name for name, _ in region.overrides if name in cells}
    cloned = {}
    for name in sorted(changed_cells & old_needed, key=lambda item: region.rank[item]):
        cell = base.cells[name]
        pins = {pin: patch.new_name("net") for pin in cell.pins if cell.directions[pin] == "OUTPUT"}
        for pin, net in pins.items():
            cloned[cell.pins[pin]] = net
            patch.places[net] = cell.center()
        cloned[name] = patch.add_cell(cell.master, pins, cell.center(), "clone", set(pins), source=name)

    # Note in which round each changed net takes its new function
    # A replacement may reuse only what the rounds before it changed, so that
    # no new gate reads its own output.
    round_of_pin = {pin: number for _, pins, number in accepted for pin in pins}
    taint = {}
    for name in sorted(cells, key=lambda item: region.rank[item]):
        cell = base.cells[name]
        first = min([round_of_pin.get((name, pin), taint.get(net, 99))
                     for pin, net in cell.pins.items() if cell.directions[pin] != "OUTPUT"] or [99])
        for pin, net in cell.pins.items():
            if cell.directions[pin] == "OUTPUT":
                taint[net] = first
    downstream = {net for net, number in taint.items() if number < 99}
    for net in downstream:
        old = base_values.get(net, 0)
        if net not in cloned and net in patch.by_value.get(old, []):
            patch.by_value[old].remove(net)
    later = sorted((taint[net], cloned.get(net, net), region.values.get(net, base_values.get(net, 0)))
                   for net in downstream)
    if cloned:
        later += [(99, net, base_values.get(net, 0)) for net in downstream if net in cloned]
        later.sort()

    # Drive the replaced inputs, round by round
    patch.stage = "replacements"
    premap_source = Source(premap, premap_model, premap_values)
    pin_nets = {}
    for number in sorted({number for _, _, number in accepted}) + [100]:
        while later and later[0][0] < number:
            _, net, value = later.pop(0)
            patch.by_value[value].append(net)
        for net, pins, accepted_round in accepted:
            if accepted_round != number:
                continue
            anchor = base.cells[pins[0][0]].center() if pins[0][0] != "port" else None
            value = premap_values.get(net, 0)
            for consumer in pins:
                pin_nets[consumer] = patch.resolve(premap_source, net, anchor, region.overrides[consumer] != value)

    # Wire the changed side
    for name in sorted(changed_cells, key=lambda item: region.rank[item]):
        cell = base.cells[name]
        for pin, net in cell.pins.items():
            if cell.directions[pin] == "OUTPUT":
                continue
            target = pin_nets.get((name, pin), cloned.get(net, net))
            if name in cloned:
                patch.cells[cloned[name]]["pins"][pin] = target
            elif target != net:
                patch.connections.append((name, pin, target))
    for consumer, base_net, _ in changed_points:
        target = pin_nets.get(consumer, cloned.get(base_net, base_net))
        if target == base_net:
            continue
        if consumer[0] == "port":
            patch.port_moves.append((consumer[1], target))
        else:
            patch.connections.append((consumer[0], consumer[1], target))
    ends = region.ends
    step(f"gates that take new inputs: {len(changed_cells)}, cloned: {len(cloned) // 2}")

    # Gate each end point still apart with an ECO condition of one or two signals
    # The lowest bits of a stopped lane's count are cleared this way: the new
    # sum is held off by the lane's stop while the count loads.
    def cone_of(net):
        nets = []
        seen = set()
        stack = [net] if net else []
        while stack and len(nets) < GATING_CONE:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            driver = premap.drivers.get(current)
            if driver and driver[0] != "port" and premap_model.kind(premap.cells[driver[0]]) == "comb":
                cell = premap.cells[driver[0]]
                stack.extend(pin_net for pin, pin_net in cell.pins.items() if cell.directions[pin] != "OUTPUT")
        return nets

    def literal_net(literal, anchor):
        value, reference, negated = literal
        if reference is None:
            return patch.nearest(patch.by_value[value], anchor)
        return patch.resolve(premap_source, reference, anchor, negated)

    def plan_gating(index, value, target):
        # The cheapest condition of one or two signals that turns value into target
        memo = {}
        pool = {}
        for net in cone_of(premap_ends[index]):
            for negated in (False, True):
                literal_value = premap_values.get(net, 0) ^ (MASK if negated else 0)
                price = patch.cost(premap_source, net, negated, memo)
                if literal_value not in pool or pool[literal_value][0] > price:
                    pool[literal_value] = (price, net, negated)
        for literal_value in patch.net_values.values():
            pool[literal_value] = (0, None, False)
        literals = [(price, literal_value, net, negated) for literal_value, (price, net, negated) in pool.items()]
        cheap = [item for item in literals if item[0] <= 2]
        best = None
        for operation in ("and", "or"):
            if operation == "and" and target & ~value & MASK:
                continue
            if operation == "or" and value & ~target & MASK:
                continue
            ones = value & target if operation == "and" else ~value & target & MASK
            zeros = value & ~target & MASK if operation == "and" else ~value & ~target & MASK
            for item in literals:
                if item[1] & ones == ones and not item[1] & zeros and (best is None or item[0] + 1 < best[0]):
                    best = (item[0] + 1, operation, [item], None, item[1])
            clear = [item for item in cheap if not item[1] & zeros]
            cover = [item for item in cheap if item[1] & ones == ones]
            for first in clear:
                rest = ones & ~first[1]
                for second in clear:
                    if second[1] & rest == rest and (best is None or first[0] + second[0] + 2 < best[0]):
                        best = (first[0] + second[0] + 2, operation, [first, second], "or", first[1] | second[1])
            for first in cover:
                for second in cover:
                    if not first[1] & second[1] & zeros and (best is None or first[0] + second[0] + 2 < best[0]):
                        best = (first[0] + second[0] + 2, operation, [first, second], "and", first[1] & second[1])
        return best

    def build_condition(plan, anchor):
        _, _, parts, combine, condition_value = plan
        if patch.available(condition_value):
            return patch.nearest(patch.by_value[condition_value], anchor)
        nets = [literal_net((item[1], item[2], item[3]), anchor) for item in parts]
        if not combine:
            return nets[0]
        condition = patch.new_net(condition_value, anchor)
        patch.add_cell("OR2x2_ASAP7_75t_L" if combine == "or" else "AND2x2_ASAP7_75t_L",
                       {"A": nets[0], "B": nets[1], "Y": condition}, anchor, "copy", {"Y"})
        return condition

    def cone_cells(net):
        found = set()
        stack = [net]
        while stack:
            driver = base.drivers.get(stack.pop())
            if driver and driver[0] in cells and driver[0] not in found:
                found.add(driver[0])
                cell = base.cells[driver[0]]
                stack.extend(pin_net for pin, pin_net in cell.pins.items() if cell.directions[pin] != "OUTPUT")
        return found

    def current_net(consumer, base_net):
        return pin_nets.get(consumer, cloned.get(base_net, base_net))

    def apply_gate(index, consumer, base_net, operation, condition, anchor):
        output = patch.new_net(targets[index], anchor)
        patch.add_cell("AND2x2_ASAP7_75t_L" if operation == "and" else "OR2x2_ASAP7_75t_L",
                       {"A": current_net(consumer, base_net), "B": condition, "Y": output}, anchor, "copy", {"Y"})
        if consumer[0] == "port":
            patch.port_moves = [item for item in patch.port_moves if item[0] != consumer[1]]
            patch.port_moves.append((consumer[1], output))
        else:
            patch.connections = [item for item in patch.connections if item[:2] != consumer]
            patch.connections.append((consumer[0], consumer[1], output))
        ends[index] = targets[index]

    patch.stage = "gating"
    plans = {}
    for index, (value, target) in enumerate(zip(ends, targets)):
        if value != target:
            plan = plan_gating(index, value, target)
            if plan is not None:
                plans[index] = plan

    # Move a condition shared by several end points back to an input that they share
    # The six lowest count bits of a lane load through one reset, so the
    # lane's stop joins that reset once instead of gating each bit.
    groups = defaultdict(list)
    for index, plan in plans.items():
        groups[(plan[1], plan[4])].append(index)
    end_cones = [cone_cells(base_net) for _, base_net, _ in changed_points]
    moved_back = 0
    for (operation, condition_value), members in sorted(groups.items(), key=lambda item: -len(item[1])):
        if len(members) < 2:
            continue
        outside = set().union(*[end_cones[index] for index in range(len(changed_points)) if index not in members])
        cones = [end_cones[index] - old_needed - outside for index in members]
        reads = defaultdict(int)
        for cone in cones:
            for value in {region.values.get(net, base_values.get(net, 0))
                          for name in cone for pin, net in base.cells[name].pins.items()
                          if base.cells[name].directions[pin] != "OUTPUT"}:
                reads[value] += 1
        shared = {value for value, count in reads.items() if count >= 2}
        union = set().union(*cones)
        group_distance = sum(popcount(ends[index] ^ targets[index]) for index in members)
        done = False
        for leaf_value in sorted(shared, key=lambda item: (popcount(item), item)):
            for gate, literal in (("and", condition_value), ("or", condition_value),
                                  ("and", MASK ^ condition_value), ("or", MASK ^ condition_value)):
                new_value = leaf_value & literal if gate == "and" else leaf_value | literal
                pins = {}
                for name in sorted(union):
                    for pin, net in base.cells[name].pins.items():
                        if base.cells[name].directions[pin] == "OUTPUT" or (name, pin) in region.overrides:
                            continue
                        current = region.values.get(net, base_values.get(net, 0))
                        if current == leaf_value:
                            pins[(name, pin)] = new_value
                        elif current == MASK ^ leaf_value:
                            pins[(name, pin)] = MASK ^ new_value
                if not pins:
                    continue
                distance, values, trial_ends = region.trial(pins)
                fixed = [index for index in members if trial_ends.get(index, ends[index]) == targets[index]]
                gain = sum(popcount(ends[index] ^ targets[index]) for index in fixed)
                if len(fixed) < 2:
                    continue

                # Keep the replacement to the pins that the fixed end points read
                kept_cells = union & set().union(*[end_cones[index] for index in fixed])
                pins = {pin: pin_value for pin, pin_value in pins.items() if pin[0] in kept_cells}
                distance, values, trial_ends = region.trial(pins)
                if distance != region.distance - gain:
                    continue
                members = fixed
                anchor = base.cells[next(iter(pins))[0]].center()
                condition = build_condition(plans[members[0]], anchor)
                if literal != condition_value:
                    condition = patch.invert(condition, condition_value, anchor)
                leaf = patch.nearest(patch.by_value[leaf_value], anchor) if patch.available(leaf_value) else None
                if leaf is None:
                    continue
                new_leaf = patch.new_net(new_value, anchor)
                patch.add_cell("AND2x2_ASAP7_75t_L" if gate == "and" else "OR2x2_ASAP7_75t_L",
                               {"A": leaf, "B": condition, "Y": new_leaf}, anchor, "copy", {"Y"})
                inverted = None
                for (name, pin), pin_value in pins.items():
                    if pin_value == new_value:
                        target_net = new_leaf
                    else:
                        inverted = inverted or patch.invert(new_leaf, new_value, anchor)
                        target_net = inverted
                    patch.connections = [item for item in patch.connections if item[:2] != (name, pin)]
                    patch.connections.append((name, pin, target_net))
                for net, net_value in values.items():
                    old_value = region.values.get(net, base_values.get(net, 0))
                    if net in patch.by_value.get(old_value, []):
                        patch.by_value[old_value].remove(net)
                    patch.by_value[net_value].append(net)
                region.accept(pins, values, trial_ends, distance)
                for index, value in trial_ends.items():
                    ends[index] = value
                for index in members:
                    plans.pop(index, None)
                moved_back += len(members)
                done = True
                break
            if done:
                break
    step(f"end points fixed through an input they share: {moved_back}")

    # Gate the others one by one where that is cheaper than a copy
    gated = 0
    post_memo = {}
    for index, plan in sorted(plans.items()):
        consumer, base_net, eco_net = changed_points[index]
        if ends[index] == targets[index]:
            continue
        anchor = base.cells[consumer[0]].center() if consumer[0] != "port" else None
        apply_gate(index, consumer, base_net, plan[1], build_condition(plan, anchor), anchor)
        gated += 1
    step(f"end points gated with an ECO condition: {gated}")

    # Copy the mapped ECO cone of each end point still apart
    patch.stage = "copies"
    remaining = []
    for key, (consumer, base_net, eco_net), value, target in zip(changed, changed_points, ends, targets):
        if value == target:
            continue
        remaining.append(key)
        cell_name, pin = consumer
        anchor = base.cells[cell_name].center() if cell_name != "port" else None
        net = patch.resolve(post, eco_net, anchor)
        if cell_name == "port":
            patch.port_moves.append((pin, net))
        else:
            patch.connections = [item for item in patch.connections if item[:2] != (cell_name, pin)]
            patch.connections.append((cell_name, pin, net))
            cell = base.cells[cell_name]
    step(f"end points copied from the mapped ECO netlist: {len(remaining)}")
    for key in remaining:
        step(f"  {key[0]} {key[1]}")
    patch.stage = "new registers"
    while patch.queue:
        name = patch.queue.pop(0)
        flop = patch.cells[name]
        source = eco.cells[flop["source"]]
        flop["pins"]["D"] = patch.resolve(post, source.pins["D"], flop["anchor"])
        root = clock_source(eco, eco_model.kind, source.pins["CLK"])
        if root is None:
            raise PatchError(f"new register {flop['register']} has no clock source")
        flop["clock_root"] = ("gate", gate_pairs[root[1]]) if root[0] == "gate" else root

    folded = tidy(patch)
    step(f"new cells folded away: {folded}")

    # Note the loads of every net after the patch
    loads = {net: list(items) for net, items in base.loads.items()}
    for cell_name, pin, net in patch.connections:
        old = base.cells[cell_name].pins.get(pin)
        if old is not None and (cell_name, pin) in loads.get(old, []):
            loads[old].remove((cell_name, pin))
        loads.setdefault(net, []).append((cell_name, pin))
    for port, net in patch.port_moves:
        old = base.ports[port][1]
        loads[old].remove(("port", port))
        loads.setdefault(net, []).append(("port", port))
    for name, cell in patch.cells.items():
        for pin, net in cell["pins"].items():
            if pin not in cell["outputs"]:
                loads.setdefault(net, []).append((name, pin))

    # Sweep the base cells left without loads, when asked to
    # Every removed cell counts against the ECO's disturbance limit, while a
    # cell without loads only leaks, so by default they stay where they are.
    removed = set()
    touched = {base.cells[cell_name].pins.get(pin) for cell_name, pin, _ in patch.connections}
    touched |= {base.ports[port][1] for port, _ in patch.port_moves}
    work = list(touched) if arguments.sweep else []
    rewired = {}
    restitched = []
    while work:
        net = work.pop()
        driver = base.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in removed:
            continue
        cell = base.cells[driver[0]]
        kind = kinds(cell)
        if kind == "macro":
            continue
        outputs = [net for pin, net in cell.pins.items() if cell.directions[pin] == "OUTPUT"]
        if kind == "flop":
            output = cell.pins.get("QN") or cell.pins.get("Q")
            if any(not scan_load(base, kinds, *load) for load in loads.get(output, [])):
                continue

            # Pass the chain around the flop
            scan_in = rewired.get((cell.name, "SI"), cell.pins.get("SI"))
            for load in list(loads.get(output, [])):
                if scan_in is None:
                    raise PatchError(f"flop {cell.name} drives the scan path but has no SI")
                restitched.append((load, scan_in))
                rewired[load] = scan_in
                loads[output].remove(load)
                loads.setdefault(scan_in, []).append(load)
        elif any(loads.get(output) for output in outputs):
            continue
        removed.add(cell.name)
        for pin in cell.pins:
            if cell.directions[pin] == "OUTPUT":
                continue
            input_net = rewired.get((cell.name, pin), cell.pins[pin])
            if (cell.name, pin) in loads.get(input_net, []):
                loads[input_net].remove((cell.name, pin))
                touched.add(input_net)
                work.append(input_net)
    kept = [register for register in constants if base_by_register[register] not in removed]
    if kept and arguments.sweep:
        raise PatchError(f"{len(kept)} registers gone from the ECO still drive logic: {', '.join(kept[:10])}")
    for (cell_name, pin), net in restitched:
        if cell_name == "port":
            patch.port_moves.append((pin, net))
        elif cell_name not in removed:
            patch.connections.append((cell_name, pin, net))
    patch.connections = [item for item in patch.connections if item[0] not in removed]

    # Place the new cells between the cells they connect
    new_cells = patch.cells
    members_of = defaultdict(list)
    for name, cell in new_cells.items():
        for net in cell["pins"].values():
            members_of[net].append(name)
    places = {name: cell["anchor"] for name, cell in new_cells.items()}
    for _ in range(40):
        moved = {}
        for name, cell in new_cells.items():
            total_x = total_y = weight = 0.0
            for pin, net in cell["pins"].items():
                share = 1.0 / max(1, len(loads.get(net, [])))
                points = []
                driver = base.drivers.get(net)
                if driver and driver[0] != "port" and driver[0] not in removed:
                    points.append(base.cells[driver[0]].center())
                for load_cell, _ in loads.get(net, []):
                    if load_cell in base.cells and load_cell not in removed:
                        points.append(base.cells[load_cell].center())
                for other in members_of.get(net, []):
                    if other != name and places.get(other) is not None:
                        points.append(places[other])
                for x, y in points:
                    total_x += share * x
                    total_y += share * y
                    weight += share
            moved[name] = (total_x / weight, total_y / weight) if weight else places[name]
        places = moved
    for name, place in places.items():
        if place is None:
            raise PatchError(f"new cell {name} connects to no placed cell")

    # Clock each new flop from the nearest leaf net of its clock
    flop_cells = [cell for cell in base.cells.values() if kinds(cell) == "flop" and cell.name not in removed]
    for name in sorted(patch.new_flops.values(), key=lambda item: int(item.rsplit("_", 1)[1])):
        flop = new_cells[name]
        leaves = clock_leaves(base, kinds, flop["clock_root"])
        if not leaves:
            raise PatchError(f"no base clock net carries the clock of {flop['register']}")
        x, y = places[name]

        def leaf_distance(net):
            sinks = [base.cells[cell].center() for cell, pin in base.loads[net]
                     if cell != "port" and pin == "CLK" and cell not in removed]
            return min((abs(sx - x) + abs(sy - y) for sx, sy in sinks), default=float("inf"))
        leaf = min(leaves, key=leaf_distance)
        flop["pins"]["CLK"] = leaf
        flop["clock"] = clock_port(base, kinds, leaf)

        # Join the chain ahead of the nearest flop on the same leaf, else on the same clock port
        same_leaf = [cell for cell in flop_cells if cell.pins.get("CLK") == leaf]
        domain = same_leaf or [cell for cell in flop_cells
                               if clock_port(base, kinds, cell.pins.get("CLK")) == flop["clock"]]
        after = min(domain, key=lambda cell: abs(cell.center()[0] - x) + abs(cell.center()[1] - y))
        if "SI" not in after.pins:
            step(f"WARNING: {after.name} has no scan input, {flop['register']} joins no chain")
            flop["scan_before"] = None
            continue
        scan_in = after.pins["SI"]
        for item in list(patch.connections):
            if item[0] == after.name and item[1] == "SI":
                patch.connections.remove(item)
                scan_in = item[2]
        flop["pins"]["SI"] = scan_in
        flop["pins"]["SE"] = after.pins["SE"]
        flop["scan_before"] = after.name
        patch.connections.append((after.name, "SI", flop["pins"]["QN"]))
        touched.add(after.pins["SI"])

    # Check the patched base against the ECO netlist
    failures = verify(base, eco, functions, holds, base_registers, eco_model, patch, removed, end_points)
    if failures:
        raise PatchError(f"the patched base differs from the ECO netlist at {len(failures)} end points: "
                         f"{', '.join(failures[:10])}")
    step("patched base equals the ECO netlist on fresh values at every end point")

    # Write the patch
    lines = [
        "# ECO logic patch",
        "",
        "set block [ord::get_db_block]",
        "",
        "proc patch_net {name} {",
        "  set net [[ord::get_db_block] findNet $name]",
        "  if {$net eq \"NULL\"} {",
        "    set net [odb::dbNet_create [ord::get_db_block] $name]",
        "  }",
        "  return $net",
        "}",
        "",
        "proc patch_connect {inst_name pin net_name} {",
        "  set inst [[ord::get_db_block] findInst $inst_name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"patch: no instance $inst_name\"",
        "  }",
        "  set iterm [$inst findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"patch: $inst_name has no pin $pin\"",
        "  }",
        "  $iterm disconnect",
        "  $iterm connect [patch_net $net_name]",
        "}",
        "",
        "proc patch_cell {name master x y} {",
        "  set found [[ord::get_db] findMaster $master]",
        "  if {$found eq \"NULL\"} {",
        "    error \"patch: no master $master\"",
        "  }",
        "  set inst [odb::dbInst_create [ord::get_db_block] $found $name]",
        "  $inst setLocation [expr {$x - [$found getWidth] / 2}] [expr {$y - [$found getHeight] / 2}]",
        "  $inst setPlacementStatus PLACED",
        "}",
        "",
        "proc patch_port {port_name net_name} {",
        "  set bterm [[ord::get_db_block] findBTerm $port_name]",
        "  $bterm disconnect",
        "  $bterm connect [patch_net $net_name]",
        "}",
        "",
        "proc patch_remove {name} {",
        "  set inst [[ord::get_db_block] findInst $name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"patch: no instance $name to remove\"",
        "  }",
        "  odb::dbInst_destroy $inst",
        "}",
        "",
        "# Remove the dead cells",
    ]
    lines += [f"patch_remove {{{name}}}" for name in sorted(removed)]
    lines += ["", "# Add the new cells"]
    for name, cell in new_cells.items():
        x, y = places[name]
        lines.append(f"patch_cell {name} {cell['master']} {int(x)} {int(y)}")
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"patch_connect {name} {pin} {{{net}}}")
    lines += ["", "# Reconnect the changed inputs and the scan chains"]
    for cell_name, pin, net in patch.connections:
        lines.append(f"patch_connect {{{cell_name}}} {pin} {{{net}}}")
    for port, net in patch.port_moves:
        lines.append(f"patch_port {{{port}}} {{{net}}}")
    lines += ["", "# Drop the nets left empty"]
    for net in sorted(net for net in touched if net):
        lines += [f"set net [$block findNet {{{net}}}]",
                  "if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {",
                  "  odb::dbNet_destroy $net",
                  "}"]
    lines += ["", f"set patch_cells {{{' '.join(new_cells)}}}"]
    pairs = " ".join(f"{{{cell['register']}}} {name}" for name, cell in new_cells.items() if cell["kind"] == "flop")
    lines += [f"set patch_flops [dict create {pairs}]", ""]
    arguments.patch.write_text("\n".join(lines))

    # Summarize
    by_master = defaultdict(int)
    by_stage = defaultdict(int)
    for cell in new_cells.values():
        by_master[cell["master"]] += 1
        by_stage[cell["stage"]] += 1
    removed_masters = defaultdict(int)
    for name in removed:
        removed_masters[base.cells[name].master] += 1
    flops = {cell["register"]: dict(instance=name, clock_net=cell["pins"]["CLK"], scan_before=cell["scan_before"])
             for name, cell in new_cells.items() if cell["kind"] == "flop"}
    summary = dict(
        changed=[f"{kind} {name}" for kind, name in changed],
        registers_added=added,
        registers_removed=dropped,
        held=constants,
        replacements=len(accepted),
        cells_added=len(new_cells),
        cells_removed=len(removed),
        added_by_master=dict(sorted(by_master.items())),
        added_by_step=dict(by_stage),
        removed_by_master=dict(sorted(removed_masters.items())),
        removed=sorted(removed),
        new_flops=flops,
        connections=len(patch.connections) + len(patch.port_moves),
    )
    arguments.report.write_text(json.dumps(summary, indent=1) + "\n")
    step(f"patch: {len(new_cells)} cells added ({len(flops)} flops), {len(removed)} removed, "
         f"{summary['connections']} pins reconnected, written to {arguments.patch} ({time.monotonic() - start:.0f} s)")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
