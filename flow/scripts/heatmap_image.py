# Heat map picture

import csv

import pya

# Colour steps of the usage in percent, from cold to hot
STEPS = [
    (20, 0x1a237e),
    (40, 0x1565c0),
    (60, 0x26a69a),
    (70, 0x9ccc65),
    (80, 0xfdd835),
    (90, 0xfb8c00),
    (100, 0xe53935),
    (1e9, 0x880e4f),
]

# Draw each tile on the layer of its step
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("heatmap")
layers = [layout.layer(index + 1, 0) for index in range(len(STEPS))]
counts = [0] * len(STEPS)
right = 0.0
upper = 0.0
with open(csv_file) as source:
    for row in csv.DictReader(source):
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        value = float(row["value (%)"])
        step = next(index for index, (limit, colour) in enumerate(STEPS) if value < limit)
        counts[step] += 1
        top.shapes(layers[step]).insert(pya.DBox(x0, y0, x1, y1))
        right = max(right, x1)
        upper = max(upper, y1)
frame = layout.layer(100, 0)
top.shapes(frame).insert(pya.DBox(0, 0, right, upper))
for index, (limit, colour) in enumerate(STEPS):
    print("  under %s%%: %d tiles" % (limit if limit < 1e9 else "any", counts[index]))

# Show the steps in their colours
path = "/tmp/heatmap_%d.gds" % id(layout)
layout.write(path)
view = pya.LayoutView()
view.load_layout(path, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    if number == 100:
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    else:
        colour = STEPS[number - 1][1]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image, 1800, 1200)
print("Wrote %s" % image)
