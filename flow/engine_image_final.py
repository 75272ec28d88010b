import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]

source = db.Layout()
source.read(gds_file)
if len(source.top_cells()) != 1:
    sys.exit("the GDS has more than one top cell")
top = source.top_cells()[0]

# PICTURE LAYOUT
# Only the top cell's own wires, with the macros as outlines. The cells, their fill and the
# vias would only darken the picture.
styles = [
    ((189, 4), "#4a6fa5", 1),
    ((10, 0), "#9ecae1", 0),
    ((30, 0), "#74c476", 0),
    ((50, 0), "#fd8d3c", 0),
    ((67, 0), "#d1495b", 0),
    ((126, 0), "#7a3b69", 0),
]
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = []
for (number, datatype), colour, dither in styles:
    index = source.find_layer(number, datatype)
    if index is None:
        sys.exit(f"the GDS has no layer {number}/{datatype}")
    target = picture.layer(number, datatype)
    canvas.shapes(target).insert(top.shapes(index))
    layers.append((target, colour, dither))
macro_layer = picture.layer(1000, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        canvas.shapes(macro_layer).insert(instance.bbox())
layers.append((macro_layer, "#000000", 1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, colour, dither in layers:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)

box = canvas.dbbox()
height = 1400
width = max(400, int(height * box.width() / box.height()))
view.resize(width, height)
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(png_file, width, height)
print("FLOW-DONE image_final")
