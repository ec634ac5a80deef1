import re
import sys

import klayout.db as db
import klayout.lay as lay

stream, definition, image = sys.argv[1:]

layout = db.Layout()
layout.read(stream)
top = layout.top_cell()

# cells that the ECO added, found in the DEF by name
added = re.compile(r"dead_4|open_window_gate|spare_repeater")
units = 1000
places = []
with open(definition) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and added.search(match.group(1)):
            places.append((float(match.group(3)) / units, float(match.group(4)) / units))

# each added cell as a 24 um square, over the macros and the die outline
macros = layout.layer(1001, 0)
die = layout.layer(1002, 0)
marks = layout.layer(1003, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_"):
        top.shapes(macros).insert(instance.bbox())
top.shapes(die).insert(top.bbox())
for x, y in places:
    top.shapes(marks).insert(db.DBox(x - 12, y - 12, x + 12, y + 12))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name

layers = (
    ("1002/0", 0xffffff, 0x000000, 1),
    ("1001/0", 0xe8c27a, 0x7a5a10, 0),
    ("1003/0", 0xd01010, 0xd01010, 0),
)
for source, fill, frame, dither in layers:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.zoom_fit()

width = 800
box = top.dbbox()
view.save_image(image, width, int(width * box.height() / box.width()))
print(f"{len(places)} added cells marked")
