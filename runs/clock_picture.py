# Clock wire picture for the run records
#
# Run as: klayout -b -rd segments=TSV -rd image=PNG -rd width=W -rd height=H -r runs/clock_picture.py
# TSV is the segment dump of flow/scripts/clock_wire_shapes.py. Memories are
# drawn grey, M2 and M3 clock wire light blue, M4 blue, M5 green and M6
# orange. With -rd highlight=TEXT, the nets whose names contain TEXT are
# drawn red over the rest.

import os
import sys

import pya

try:
    highlight
except NameError:
    highlight = ""

# Read the dump
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("clock")
layers = {name: picture.layer(number, 0) for number, name in
          enumerate(["die", "memory", "low", "M4", "M5", "M6", "marked"], 1)}
width_of = {"low": 0.15, "M4": 0.3, "M5": 0.3, "M6": 0.3, "marked": 0.6}
ended = False
counts = {"segment": 0, "memory": 0, "die": 0, "marked": 0}
with open(segments) as dump:
    for number, line in enumerate(dump, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "segment" and len(fields) == 7:
            net, layer = fields[1], fields[2]
            x0, y0, x1, y1 = (float(value) for value in fields[3:])
            kind = "marked" if highlight and highlight in net else layer if layer in ("M4", "M5", "M6") else "low"
            path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], width_of[kind])
            canvas.shapes(layers[kind]).insert(path)
            counts["segment"] += 1
            counts["marked"] += kind == "marked"
        elif fields[0] in ("memory", "die") and len(fields) in (5, 6):
            x0, y0, x1, y1 = (float(value) for value in fields[-4:])
            box = pya.DBox(x0, y0, x1, y1)
            canvas.shapes(layers[fields[0]]).insert(box)
            counts[fields[0]] += 1
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            sys.stderr.write("clock_picture: %s line %d not understood\n" % (segments, number))
            sys.stderr.flush()
            os._exit(1)

# KLayout ends with status 0 on SystemExit, so a bad dump leaves by os._exit
if not ended or not counts["segment"] or counts["die"] != 1 or (highlight and not counts["marked"]):
    sys.stderr.write("clock_picture: %s is incomplete or has no highlighted net: %s\n" % (segments, counts))
    sys.stderr.flush()
    os._exit(1)

# Draw
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
styles = [(2, 0xbfc9ca, 0), (3, 0x85c1e9, 0), (4, 0x1f4e9c, 0), (5, 0x1e8449, 0), (6, 0xe67e22, 0),
          (7, 0xe74c3c, 0), (1, 0x000000, 1)]
for number, colour, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
print("Wrote %s (%d segments, %d highlighted)" % (image, counts["segment"], counts["marked"]))
