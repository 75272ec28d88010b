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

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [views["tech_lef"], views["cell_lef"], views["sram_lef"]] + extra_lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_placement_blockages = True
config.produce_labels = False
config.produce_lef_labels = False
config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("drop-small-cells", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Only what shows the floorplan: outlines, placement blockages, pins and supply straps.
styles = [
    ("OUTLINE", "#4a6fa5", 1),
    ("PLACEMENT_BLK", "#f2b134", 0),
    ("Metal5", "#d1495b", 0),
    ("TopMetal1", "#2e933c", 0),
    ("TopMetal2", "#7a3b69", 0),
    ("PIN", "#000000", 0),
]
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    for pattern, colour, dither in styles:
        if pattern in name:
            props = lay.LayerPropertiesNode()
            props.source_layer_index = index
            props.source_cellview = 0
            props.fill_color = int(colour[1:], 16)
            props.frame_color = int(colour[1:], 16)
            props.dither_pattern = dither
            props.width = 1
            view.insert_layer(view.end_layers(), props)
            break

box = view.cellview(0).cell.dbbox()
height = 1400
width = max(400, int(height * box.width() / box.height()))
view.resize(width, height)
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(png_file, width, height)
print("FLOW-DONE image")
