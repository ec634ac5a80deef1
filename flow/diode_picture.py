"""Picture of the antenna diodes beside a bank's address and control pins.

usage: diode_picture.py GDS PNG X1 Y1 X2 Y2 (um)

Draws Metal1 to Metal4 in the window, with each sg13g2_antennanp outlined
in black and each macro in brown.
"""
import sys

import klayout.db as db
import klayout.lay as lay

stream, image = sys.argv[1:3]
x1, y1, x2, y2 = (float(value) for value in sys.argv[3:7])

layout = db.Layout()
layout.read(stream)
top = layout.top_cell()

macros = layout.layer(1001, 0)
diodes = layout.layer(1003, 0)
count = 0
window = db.DBox(x1, y1, x2, y2)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_"):
        top.shapes(macros).insert(instance.bbox())
    elif name == "sg13g2_antennanp":
        top.shapes(diodes).insert(instance.bbox())
        if window.contains(instance.dbbox().center()):
            count += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name
layers = (
    ("8/0", 0xb0b0b0, 0x909090, 5),
    ("10/0", 0x5b8fd6, 0x5b8fd6, 5),
    ("30/0", 0xd0604d, 0xd0604d, 5),
    ("50/0", 0x59a85f, 0x59a85f, 5),
    ("1001/0", 0xe8c27a, 0x7a5a10, 0),
    ("1003/0", 0xffffff, 0x000000, 1),
)
for source, fill, frame, dither in layers:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 2 if source == "1003/0" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
width = 1000
view.save_image_with_options(image, width, int(width * window.height() / window.width()), 0, 0, 0, window, False)
print(f"{count} diodes in the window")
