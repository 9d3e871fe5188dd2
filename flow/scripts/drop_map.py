#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Bin sign-off's pin voltages into a drop map")
parser.add_argument("voltages", help="NET.voltage.csv from the ir check")
parser.add_argument("output", help="map in the heat map format, in percent of the limit")
parser.add_argument("--supply", type=float, default=0.7, help="supply in volts (TT)")
parser.add_argument("--ground", action="store_true", help="the net is a ground net")
parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent of the supply")
parser.add_argument("--tile", type=float, default=2.0, help="tile size in um")
arguments = parser.parse_args()

# Keep the worst drop of each tile
worst = {}
count = 0
with open(arguments.voltages) as source:
    for row in csv.DictReader(source):
        voltage = float(row["Voltage"])
        drop = voltage if arguments.ground else arguments.supply - voltage
        key = (int(float(row["X location"]) // arguments.tile), int(float(row["Y location"]) // arguments.tile))
        worst[key] = max(worst.get(key, 0.0), drop)
        count += 1
if count == 0:
    sys.exit(f"FAIL: no pin voltages in {arguments.voltages}")

# Write each tile's drop as a share of the limit
limit = arguments.supply * arguments.limit / 100
with open(arguments.output, "w") as output:
    output.write("x0,y0,x1,y1,value (%)\n")
    for (column, row), drop in sorted(worst.items()):
        x0 = column * arguments.tile
        y0 = row * arguments.tile
        output.write(f"{x0},{y0},{x0 + arguments.tile},{y0 + arguments.tile},{100 * drop / limit:.2f}\n")
top = max(worst.values())
print(f"{count} pins in {len(worst)} tiles, worst drop {1000 * top:.1f} mV "
      f"({100 * top / arguments.supply:.2f}% of {arguments.supply} V, {100 * top / limit:.0f}% of the limit)")
