#!/usr/bin/env python3
# Routed clock wires by layer
#
# Run under `openroad -python`. Writes, for every clock net of the
# database, its routed length on each layer and its vias by lower layer,
# in the dump format that clock_wires.py reads.
#   openroad -python -exit clock_wire_shapes.py DB OUTPUT [SEGMENTS]
# SEGMENTS, when given, gets every clock wire segment and the memories'
# boxes in um, for runs/clock_picture.py.

import sys

import odb


def wire_lengths(wire, dbu, segments=None):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = {}
    vias = {}
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            x, y = point[0], point[1]
            if last is not None and layer is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
                if segments is not None and (x, y) != last:
                    segments.append((layer, last[0] / dbu, last[1] / dbu, x / dbu, y / dbu))
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            vias[bottom] = vias.get(bottom, 0) + 1
            layer = top if layer == bottom else bottom
    return {name: value / dbu for name, value in lengths.items()}, vias


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: clock_wire_shapes.py DB OUTPUT [SEGMENTS]")
    drawing = open(sys.argv[3], "w") if len(sys.argv) == 4 else None
    database = odb.dbDatabase.create()
    print(f"progress: reading {sys.argv[1]}", flush=True)
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    count = 0
    with open(sys.argv[2], "w") as output:
        for net in block.getNets():
            if net.getSigType() != "CLOCK":
                continue
            wire = net.getWire()
            if wire is None:
                output.write(f"wire\t{net.getName()}\tnone\n")
                continue
            segments = [] if drawing else None
            lengths, vias = wire_lengths(wire, dbu, segments)
            for layer, x0, y0, x1, y1 in segments or []:
                drawing.write(f"segment\t{net.getName()}\t{layer}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\n")
            layers = ",".join(f"{name}={value:.2f}" for name, value in sorted(lengths.items()))
            cuts = ",".join(f"{name}={value}" for name, value in sorted(vias.items()))
            output.write(f"wire\t{net.getName()}\t{layers}\t{cuts}\n")
            count += 1
        output.write("end\n")
    if drawing:
        box = block.getDieArea()
        drawing.write(f"die\t{box.xMin() / dbu:.3f}\t{box.yMin() / dbu:.3f}\t{box.xMax() / dbu:.3f}\t{box.yMax() / dbu:.3f}\n")
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                drawing.write(f"memory\t{inst.getName()}\t{box.xMin() / dbu:.3f}\t{box.yMin() / dbu:.3f}"
                              f"\t{box.xMax() / dbu:.3f}\t{box.yMax() / dbu:.3f}\n")
        drawing.write("end\n")
        drawing.close()
    print(f"progress: {count} routed clock nets written to {sys.argv[2]}", flush=True)


if __name__ == "__main__":
    main()
