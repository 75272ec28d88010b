import os
import re
import sys

import klayout.db as db

views_file, def_file, gds_file, top_name = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

views = {}
with open(views_file) as handle:
    for line in handle:
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            views[match.group(1)] = match.group(2)

# READER OPTIONS
# The platform's technology gives the layer map and the LEF/DEF options. Its LEF paths would
# be taken from the DEF's folder, and a DEF streamed from elsewhere then loses its vias with
# only a warning, so every LEF is named by its absolute path here.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.abspath(views[key]) for key in ("tech_lef", "cell_lef", "sram_lef")]
config.read_lef_with_def = False
# Cells are left empty here and filled from their GDS below, so that no LEF shape lands in them.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"the DEF has no cell {top_name}")
used = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()})

# CELL LAYOUTS
for path in (views["cell_gds"], views["sram_gds"]):
    layout.read(path)
empty = [name for name in used if layout.cell(name).is_empty()]
vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if empty or not vias or any(cell.is_empty() for cell in vias):
    sys.exit(f"cells without layout: {empty[:10]}; via cells: {len(vias)}, some of them empty")

# The library GDS brings every cell of the kit: only the design's top cell may stay on top.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if [cell.name for cell in layout.top_cells()] != [top_name]:
    sys.exit(f"top cells after pruning: {[cell.name for cell in layout.top_cells()]}")

# CHECKS
# Every port of the DEF must come out with a label, or LVS cannot name its net.
with open(def_file) as handle:
    ports = int(re.search(r"^PINS (\d+) ;", handle.read(), re.M).group(1))
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = top.shapes(index).size()
    if count:
        counts[(info.layer, info.datatype)] = count
for (number, datatype), count in sorted(counts.items()):
    print(f"top cell layer {number}/{datatype}: {count} shapes")
labels = sum(count for (number, datatype), count in counts.items() if datatype == 25)
if labels != ports:
    sys.exit(f"{labels} pin labels for {ports} ports")

# No time stamps, so that an unchanged layout streams to the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"{len(used)} masters, {top.child_instances()} instances, {labels} label shapes")
print("FLOW-DONE gds")
