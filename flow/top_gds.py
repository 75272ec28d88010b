import os
import re
import sys

import klayout.db as db

views_file, map_file, def_file, gds_file, engine_lef, engine_gds = sys.argv[1:7]

views = {}
with open(views_file) as handle:
    for line in handle:
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            views[match.group(1)] = match.group(2)

# DEF
# Every path is made absolute, because KLayout looks for relative LEF paths in the DEF's
# folder and would drop the vias with only a warning. Macros come in as empty cells, which
# the kit's GDS and the engine's own GDS fill below.
lefs = [views["tech_lef"], views["cell_lef"], views["sram_lef"], engine_lef]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.map_file = os.path.abspath(map_file)
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.cell("yvec_top")
if top is None:
    sys.exit("the DEF holds no cell yvec_top")
macros = {layout.cell(index).name for index in top.called_cells()}

# KIT CELLS
for path in (views["cell_gds"], views["sram_gds"]):
    layout.read(path)
kit_names = set()
for path in (views["cell_gds"], views["sram_gds"]):
    kit = db.Layout()
    kit.read(path)
    kit_names.update(cell.name for cell in kit.each_cell())

# ENGINE
# Cells of the engine's GDS that share a name with one of the top's own (vias, for example)
# are renamed first, so that neither overwrites the other. The kit's cells are shared.
if os.path.exists(engine_gds):
    engine = db.Layout()
    engine.read(engine_gds)
    if engine.cell("yvec_engine") is None:
        sys.exit(f"{engine_gds} holds no cell yvec_engine")
    renamed = 0
    for cell in engine.each_cell():
        if cell.name in kit_names or cell.name == "yvec_engine":
            continue
        if layout.cell(cell.name) is not None:
            cell.name = f"yvec_engine_{cell.name}"
            renamed += 1
    merge_file = gds_file + ".engine.gds"
    engine.write(merge_file)
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(merge_file, merge)
    os.remove(merge_file)
    print(f"engine GDS merged from {engine_gds} ({renamed} cells renamed)")
else:
    print(f"NOTE: no engine GDS at {engine_gds}; the engines stay empty cells")

# Cells that the kit's libraries bring but the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() not in used]:
    layout.delete_cell_rec(index)

empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and layout.cell(index).name in macros)
if os.path.exists(engine_gds) and empty:
    sys.exit(f"macros without layout: {', '.join(empty[:20])}")
if not os.path.exists(engine_gds) and set(empty) - {"yvec_engine"}:
    sys.exit(f"macros without layout: {', '.join(sorted(set(empty) - {'yvec_engine'})[:20])}")

# Every port needs its label (datatype 25) for LVS.
with open(def_file) as handle:
    ports = int(re.search(r"^PINS (\d+) ;", handle.read(), re.M).group(1))
labels = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = top.shapes(index).size()
    if count:
        print(f"top cell layer {info.layer}/{info.datatype}: {count} shapes")
    if info.datatype == 25:
        labels += count
if labels < ports:
    sys.exit(f"{labels} labels for {ports} ports")
layout.write(gds_file)
print(f"cells: {layout.cells()}, top: {top.name}")
print("FLOW-DONE gds")
