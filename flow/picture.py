import sys

import klayout.db as db
import klayout.lay as lay

stream, image = sys.argv[1:]

layout = db.Layout()
layout.read(stream)
top = layout.top_cell()

# macros and the die as outlines of their own
macros = layout.layer(1001, 0)
die = layout.layer(1002, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_"):
        top.shapes(macros).insert(instance.bbox())
top.shapes(die).insert(top.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name

# routing layers from the bottom up, then the supply straps
layers = (
    ("1002/0", 0xffffff, 0x000000, 1),
    ("10/0", 0x5b8fd6, 0x5b8fd6, 5),
    ("30/0", 0xd0604d, 0xd0604d, 5),
    ("50/0", 0x59a85f, 0x59a85f, 5),
    ("67/0", 0x9a6cc4, 0x9a6cc4, 5),
    ("126/0", 0x707070, 0x707070, 1),
    ("1001/0", 0xe8c27a, 0x7a5a10, 0),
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
