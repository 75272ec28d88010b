import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

views_file, def_file, png_file = sys.argv[1:4]
# KLayout reads relative LEF paths from the DEF's folder.
extra_lefs = [os.path.abspath(path) for path in sys.argv[4:]]

views = {}
with open(views_file) as handle:
    for line in handle:
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            views[match.group(1)] = match.group(2)

# READ
# Cell outlines give every instance its box. Wires are left out, and so are the pins of cells,
# so that only the block's own pins remain.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [views["tech_lef"], views["cell_lef"], views["sram_lef"]] + extra_lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_lef_pins = False
config.produce_pins = True
config.produce_labels = False
config.produce_lef_labels = False
config.produce_inst_names = True
config.inst_property_name = 1
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.bbox()

# DRAWING LAYERS
# One row is 3.78 um, so anything taller is a macro or a block. Fill and decap cells are
# left out, as they would cover every free site.
cells_layer = layout.layer(1001, 0)
macros_layer = layout.layer(1002, 0)
labels_layer = layout.layer(1003, 0)
pins_layer = layout.layer(1004, 0)
row_height = round(3.78 / layout.dbu)
label_size = die.height() / 60.0
pin_mark = max(die.width(), die.height()) / 300.0

for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("sg13g2_fill_") or name.startswith("sg13g2_decap_"):
        continue
    box = inst.bbox()
    if box.height() <= row_height:
        top.shapes(cells_layer).insert(box)
        continue
    top.shapes(macros_layer).insert(box)
    label = str(inst.property(1) or name)
    text = db.Text(label, db.Trans(box.center()))
    text.size = round(label_size)
    text.halign = db.Text.HAlignCenter
    text.valign = db.Text.VAlignCenter
    top.shapes(labels_layer).insert(text)

# The block's pins are far below a pixel, so each gets a mark of a fixed size. Supply pins,
# which are straps on the top metals, are left out.
for info in layout.layer_infos():
    if "PIN" not in (info.name or "") or (info.name or "").startswith("TopMetal"):
        continue
    for shape in top.shapes(layout.layer(info)).each():
        centre = shape.bbox().center()
        half = round(pin_mark / 2)
        top.shapes(pins_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
top.shapes(macros_layer).insert(die)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "1")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

styles = [
    (cells_layer, "#5b8fc9", 0, 0),
    (macros_layer, "#1d2b3a", 1, 2),
    (pins_layer, "#d1495b", 0, 0),
    (labels_layer, "#1d2b3a", 0, 1),
]
for index, colour, hollow, width in styles:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)

longest = 1000
if die.height() >= die.width():
    height, width = longest, max(300, round(longest * die.width() / die.height()))
else:
    width, height = longest, max(300, round(longest * die.height() / die.width()))
view.resize(width, height)
view.zoom_box(die.to_dtype(layout.dbu).enlarged(die.width() * layout.dbu * 0.01, die.height() * layout.dbu * 0.01))
view.save_image(png_file, width, height)
print(f"FLOW-DONE {os.environ.get('IMAGE_STAGE', 'image')}")
