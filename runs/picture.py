# Layout picture for the run records
#
# Run as: klayout -b -rd def_file=DEF -rd lef_files="LEF ..." -rd image=PNG -rd width=W -rd height=H -r runs/picture.py
# Memories are drawn dark, standard cells light, the die as a frame.
# With -rd highlight=FILE, the instances named in FILE (one per line) are
# drawn red, each as a square of at least 2 um so that a single cell shows.

import os
import sys

import pya

# Read the DEF with the kit's and the memories' LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_inst_names = True
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# Copy each instance's box to a layer by kind
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
memories = picture.layer(1, 0)
cells = picture.layer(2, 0)
die = picture.layer(3, 0)
marked = picture.layer(4, 0)
try:
    highlight
except NameError:
    highlight = ""
names = set()
if highlight:
    with open(highlight) as listing:
        names = {line.strip() for line in listing if line.strip()}
seen = set()
half = int(1.0 / source.dbu)
# The memories' LEFs carry no drawn outline, so their boxes come from their sizes (um)
MEMORY_SIZE = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0)}

# A routed DEF's cells can come in with no outline either; their boxes then
# come from the SIZE of each MACRO in the LEFs
macro_size = {}
for lef in lef_files.split():
    macro = None
    with open(lef) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                macro_size[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if box.empty() and name in macro_size and name not in MEMORY_SIZE:
        width_um, height_um = macro_size[name]
        box = pya.Box(0, 0, int(width_um / source.dbu), int(height_um / source.dbu)).transformed(instance.trans)
    if box.empty() and name not in MEMORY_SIZE:
        continue
    if name in MEMORY_SIZE:
        width_um, height_um = MEMORY_SIZE[name]
        outline = pya.Box(0, 0, int(width_um / source.dbu), int(height_um / source.dbu))
        canvas.shapes(memories).insert(outline.transformed(instance.trans))
    elif not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(cells).insert(box)
    if names:
        properties = source.properties(instance.prop_id) if instance.prop_id else []
        instance_name = properties[0][1] if properties else ""
        if instance_name in names:
            seen.add(instance_name)
            centre = box.center()
            canvas.shapes(marked).insert(pya.Box(centre.x - half, centre.y - half,
                                                 centre.x + half, centre.y + half))
if names and seen != names:
    # KLayout ends with status 0 on SystemExit, so the script leaves by os._exit
    sys.stderr.write("picture: %d highlighted instances not found in the DEF, %s first\n"
                     % (len(names - seen), sorted(names - seen)[0]))
    sys.stderr.flush()
    os._exit(1)
canvas.shapes(die).insert(top.bbox())

# Draw
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
styles = {2: (0xaed6f1, 0), 1: (0x1b2631, 0), 3: (0x000000, 1), 4: (0xe74c3c, 0)}
for number, (colour, dither) in styles.items():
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
print("Wrote %s" % image)
