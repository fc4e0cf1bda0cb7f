#!/usr/bin/env python3
# Layout picture from a DEF

import os
import sys

import klayout.db as db
import klayout.lay as lay

# read arguments
if len(sys.argv) != 3:
    sys.exit("usage: layout_image.py DESIGN.def OUT.png")
def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# collect the technology, cell and macro abstracts
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
lef_files.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
lef_files.append(os.path.join(platform, "lef", "fakeram7_256x32.lef"))

# read the DEF with its abstracts
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef
print(f"layout_image: reading {def_path}")
design = db.Layout()
design.read(def_path, options)
top = design.top_cell()

# draw die, macros, standard cells and pins on layers of their own
picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
pin_layer = picture.layer(4, 0)
canvas.shapes(die_layer).insert(top.bbox())
macros = 0
cells = 0
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("fakeram"):
        canvas.shapes(macro_layer).insert(box)
        macros += 1
    else:
        canvas.shapes(cell_layer).insert(box)
        cells += 1
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.datatype == 2 and info.layer not in (26, 28):
        for shape in top.shapes(index).each():
            canvas.shapes(pin_layer).insert(shape.bbox().enlarged(600, 600))
print(f"layout_image: {macros} macros, {cells} other instances")

# render with fixed colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
styles = {die_layer: ("#000000", 0, 1), cell_layer: ("#f0b060", 0, 0), macro_layer: ("#3050a0", 0, 1), pin_layer: ("#d02020", 0, 0)}
for layer_index, (colour, dither, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.fill_color = int(colour[1:], 16) | 0xff000000
    properties.frame_color = int(colour[1:], 16) | 0xff000000
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# write the picture
view.save_image(png_path, 400, 600)
print(f"layout_image: wrote {png_path}")
