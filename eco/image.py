import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, touched_file, spares_file, png_file = sys.argv[1:6]

source = db.Layout()
source.read(gds_file)
top = source.top_cells()[0]
touched = set(open(touched_file).read().split())
spares = set(open(spares_file).read().split())
text = open(def_file).read()
scale = source.dbu * float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

# PICTURE LAYOUT
# The base wiring on Metal1 to Metal3 in grey, the touched nets' wiring in colour by layer and
# the used spare cells as outlines.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
base = picture.layer(1, 0)
for number in (8, 10, 30):
    index = source.find_layer(number, 0)
    if index is None:
        sys.exit(f"the GDS has no layer {number}/0")
    canvas.shapes(base).insert(top.shapes(index))

colours = {"Metal1": "#3182bd", "Metal2": "#e6550d", "Metal3": "#31a354"}
changed = {name: picture.layer(10 + index, 0) for index, name in enumerate(colours)}
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
count = 0
for entry in re.split(r"\n\s*- ", "\n" + nets):
    name = entry.split(None, 1)[0] if entry.strip() else ""
    if name not in touched:
        continue
    count += 1
    for layer, x1, y1, x2, y2 in re.findall(r"(Metal[123]) \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)", entry):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        box = db.Box(int(min(int(x1), int(x2)) / scale) - 100, int(min(int(y1), int(y2)) / scale) - 100,
                     int(max(int(x1), int(x2)) / scale) + 100, int(max(int(y1), int(y2)) / scale) + 100)
        canvas.shapes(changed[layer]).insert(box)
if count != len(touched):
    sys.exit(f"{count} of {len(touched)} touched nets found in the DEF")

cells = picture.layer(2, 0)
for name, x, y in re.findall(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M):
    if name in spares:
        canvas.shapes(cells).insert(db.Box(int(int(x) / scale), int(int(y) / scale),
                                           int(int(x) / scale) + 3000, int(int(y) / scale) + 3780))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, colour, dither in [(base, "#d9d9d9", 0)] + [(changed[name], colours[name], 0) for name in colours] \
        + [(cells, "#000000", 1)]:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = dither
    props.width = 2 if index == cells else 1
    view.insert_layer(view.end_layers(), props)

region = db.Box()
for layer in list(changed.values()) + [cells]:
    region += canvas.bbox_per_layer(layer)
region = region.enlarged(10000, 10000)
width = 1400
height = max(400, int(width * region.height() / region.width()))
view.resize(width, height)
view.zoom_box(db.DBox(region.left * source.dbu, region.bottom * source.dbu, region.right * source.dbu,
                      region.top * source.dbu))
view.save_image(png_file, width, height)
print(f"{count} touched nets and {len(spares)} spares drawn")
print("FLOW-DONE image_eco")
