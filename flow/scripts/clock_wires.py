#!/usr/bin/env python3
# Compare the clock arrivals of two parasitic models net by net
#
# Reads the dumps of clock_wires.tcl (one or more files; a model named in
# several is taken from the first) and writes a report that puts one model
# (the reference, normally spef) against another (normally m5 or grt):
# register and memory arrivals, the change of each sink's arrival split into
# wire and cell delay along its path from the port, and the clock nets whose
# wire delay changed most, with their routed layers and vias.

import argparse
import statistics
import sys
from collections import defaultdict


class DumpError(Exception):
    pass


def read_dumps(paths):
    models = {}       # model -> {pin: (net, role, ps)} for clock clk
    status = {}
    wires = {}
    nets = {}
    for path in paths:
        seen_end = False
        local = {}
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                tag = fields[0]
                if seen_end:
                    raise DumpError(f"{path}:{number}: text after the end line")
                if tag == "wire" and len(fields) in (3, 4):
                    if fields[2] == "none":
                        wires.setdefault(fields[1], None)
                        continue
                    lengths = dict((k, float(v)) for k, v in (item.split("=") for item in fields[2].split(",") if item))
                    vias = dict((k, int(v)) for k, v in (item.split("=") for item in fields[3].split(",") if item)) \
                        if len(fields) == 4 else {}
                    wires.setdefault(fields[1], (lengths, vias))
                elif tag == "net" and len(fields) == 6:
                    nets.setdefault(fields[1], (fields[2], int(fields[3]), float(fields[4]), float(fields[5])))
                elif tag == "model" and len(fields) >= 3:
                    if fields[1] not in models:
                        status[fields[1]] = " ".join(fields[2:])
                        if fields[2] == "done":
                            local[fields[1]] = {}
                elif tag == "arrival" and len(fields) == 7:
                    model, net, pin, role, clock, ps = fields[1:]
                    if model in local and clock == "clk":
                        local[model][pin] = (net, role, float(ps))
                elif tag == "end" and len(fields) == 1:
                    seen_end = True
                else:
                    raise DumpError(f"{path}:{number}: line not understood: {line[:100]}")
        if not seen_end:
            raise DumpError(f"{path}: no end line, the dump stopped early")
        for model, pins in local.items():
            if model not in models:
                if not pins:
                    raise DumpError(f"{path}: model {model} has no arrivals")
                models[model] = pins
    return models, status, wires, nets


def instance(pin):
    return pin.rsplit("/", 1)[0]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+")
    parser.add_argument("--reference", default="spef")
    parser.add_argument("--model", default="m5")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    try:
        models, status, wires, nets = read_dumps(args.dumps)
    except DumpError as error:
        sys.exit(f"clock_wires: {error}")
    for name in (args.reference, args.model):
        if name not in models:
            sys.exit(f"clock_wires: model {name} not in the dumps ({status.get(name, 'absent')})")
    ref, est = models[args.reference], models[args.model]
    out = sys.stdout

    # Drivers by net and instance: every instance that drives a clock net is a tree cell
    driver_of_net = {}
    for pin, (net, role, _) in ref.items():
        if role == "driver":
            driver_of_net[net] = pin
    tree_cells = {instance(pin): pin for pin in driver_of_net.values()}
    input_of_cell = {}
    for pin, (net, role, _) in ref.items():
        if role == "load" and instance(pin) in tree_cells:
            input_of_cell[instance(pin)] = pin
    sinks = [pin for pin, (net, role, _) in ref.items() if role == "load" and instance(pin) not in tree_cells]
    memories = [pin for pin in sinks if pin.endswith("/clk")]
    registers = [pin for pin in sinks if pin.endswith("/CLK")]
    dummies = len(sinks) - len(memories) - len(registers)
    missing = [pin for pin in sinks if pin not in est]
    if missing:
        sys.exit(f"clock_wires: {len(missing)} sinks lack a {args.model} arrival, first {missing[0]}")

    print(f"Reference {args.reference}, model {args.model}: {len(registers)} register and "
          f"{len(memories)} memory clock pins of clk, {len(tree_cells)} tree cells, {dummies} dummy loads",
          file=out)
    print("", file=out)
    print(f"{'':24}{'min':>9}{'p5':>9}{'mean':>9}{'p95':>9}{'max':>9}{'skew':>9}{'p5-p95':>9}", file=out)
    for name, table in ((args.model, est), (args.reference, ref)):
        values = [table[pin][2] for pin in registers]
        print(f"{'registers ' + name:24}{min(values):9.1f}{percentile(values, .05):9.1f}{statistics.mean(values):9.1f}"
              f"{percentile(values, .95):9.1f}{max(values):9.1f}{max(values) - min(values):9.1f}"
              f"{percentile(values, .95) - percentile(values, .05):9.1f}", file=out)
    for name, table in ((args.model, est), (args.reference, ref)):
        mean = statistics.mean(table[pin][2] for pin in registers)
        offsets = [table[pin][2] - mean for pin in memories]
        if offsets:
            print(f"memory offset {name}: {min(offsets):+.1f} to {max(offsets):+.1f} ps", file=out)
    deltas = [ref[pin][2] - est[pin][2] for pin in registers]
    print(f"register arrival {args.reference} - {args.model}: min {min(deltas):+.1f}, mean "
          f"{statistics.mean(deltas):+.1f}, max {max(deltas):+.1f} ps, spread {max(deltas) - min(deltas):.1f} ps",
          file=out)

    # Split each sink's change into wire and cell delay along its path
    def path_of(pin):
        stages = []
        current = pin
        for _ in range(64):
            net = ref[current][0]
            driver = driver_of_net.get(net)
            if driver is None:
                break
            stages.append(("wire", net, current, driver))
            cell = instance(driver)
            entry = input_of_cell.get(cell)
            if entry is None:
                break
            stages.append(("cell", cell, driver, entry))
            current = entry
        return stages

    def change(stage):
        kind, name, late, early = stage
        if late not in est or early not in est:
            return None
        return (ref[late][2] - ref[early][2]) - (est[late][2] - est[early][2])

    wire_share = []
    cell_share = []
    by_net = defaultdict(list)
    for pin in registers + memories:
        wire_sum = 0.0
        cell_sum = 0.0
        for stage in path_of(pin):
            value = change(stage)
            if value is None:
                continue
            if stage[0] == "wire":
                wire_sum += value
            else:
                cell_sum += value
        wire_share.append(wire_sum)
        cell_share.append(cell_sum)
    print(f"change along the paths: wire {min(wire_share):+.1f} to {max(wire_share):+.1f} ps, "
          f"cell {min(cell_share):+.1f} to {max(cell_share):+.1f} ps", file=out)

    # Per net: the wire delay to its latest load under each model
    rows = []
    for net, driver in driver_of_net.items():
        loads = [pin for pin, (n, role, _) in ref.items() if n == net and role == "load"]
        if not loads or driver not in est:
            continue
        ref_wire = max(ref[p][2] for p in loads) - ref[driver][2]
        est_wire = max(est[p][2] for p in loads if p in est) - est[driver][2]
        cell = instance(driver)
        entry = input_of_cell.get(cell)
        ref_cell = ref[driver][2] - ref[entry][2] if entry and entry in est else float("nan")
        est_cell = est[driver][2] - est[entry][2] if entry and entry in est else float("nan")
        lengths, vias = wires.get(net) or ({}, {})
        rows.append((ref_wire - est_wire, net, len(loads), est_wire, ref_wire, est_cell, ref_cell,
                     nets.get(net), lengths, vias))
    rows.sort(key=lambda row: -abs(row[0]))
    for label, chosen in (("largest change", rows[:args.top]),):
        print("", file=out)
        print(f"Clock nets, {label} of wire delay to the latest load ({args.reference} - {args.model}), ps:", file=out)
        print(f"{'net':44}{'loads':>6}{'bbox um':>14}{'wire est':>9}{'wire ref':>9}{'cell est':>9}"
              f"{'cell ref':>9}  routed (um by layer; vias by lower layer)", file=out)
        for delta, net, loads, est_wire, ref_wire, est_cell, ref_cell, info, lengths, vias in chosen:
            box = f"{info[2]:.0f}x{info[3]:.0f}" if info else "-"
            layers = " ".join(f"{k}:{v:.0f}" for k, v in sorted(lengths.items()))
            cuts = " ".join(f"{k}:{v}" for k, v in sorted(vias.items()))
            print(f"{net[:44]:44}{loads:6d}{box:>14}{est_wire:9.1f}{ref_wire:9.1f}{est_cell:9.1f}{ref_cell:9.1f}  "
                  f"{layers}; {cuts}", file=out)

    # Totals by layer over all clock nets
    totals = defaultdict(float)
    cut_totals = defaultdict(int)
    for lengths, vias in (value for value in wires.values() if value):
        for layer, length in lengths.items():
            totals[layer] += length
        for layer, count in vias.items():
            cut_totals[layer] += count
    if totals:
        print("", file=out)
        print("Routed clock wire by layer (um): " + ", ".join(f"{k} {v:.0f}" for k, v in sorted(totals.items())),
              file=out)
        print("Clock vias by lower layer: " + ", ".join(f"{k} {v}" for k, v in sorted(cut_totals.items())), file=out)

    # The latest and earliest registers with both figures
    ordered = sorted(registers, key=lambda pin: ref[pin][2])
    print("", file=out)
    print(f"Earliest and latest registers by {args.reference} (leaf net, {args.model}, {args.reference}):", file=out)
    for pin in ordered[:8] + ["..."] + ordered[-12:]:
        if pin == "...":
            print("  ...", file=out)
            continue
        print(f"  {pin:60} {ref[pin][0]:36} {est[pin][2]:7.1f} {ref[pin][2]:7.1f}", file=out)


if __name__ == "__main__":
    main()
