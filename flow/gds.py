# GDS of the routed block and a picture of it, in KLayout (klayout -zz -r flow/gds.py -rd KEY=VALUE ...)
import os
import re
import sys

import pya

top = design
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# The platform's LEFs with absolute paths, so that the DEF's folder does not matter
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The cells' abstracts go, and their layouts come from the kit's GDS. Vias the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# The top cell and what it places, without the kit's unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The fakeram SRAMs have no layout in the kit and stay empty, as on the platform's own flow.
allowed_empty = re.compile(allow_empty)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"[INFO] {cell.name} left empty")
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(gds_file)
print(f"[INFO] {gds_file}: {sum(1 for _ in result.each_cell())} cells")

# picture of the routed block: the signal layers M2 to M7 and the die outline
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_properties)
layer = view.begin_layers()
while not layer.at_end():
    layer.current().visible = layer.current().source_layer in (20, 30, 40, 50, 60, 70, 235)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 2400, 1200)
print(f"[INFO] {image_file}")
