import sys

import klayout.db as db
import klayout.lay as lay

definition, image, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# one layer for standard cells, one for macros, one for the die
cells = layout.layer(1000, 0)
macros = layout.layer(1001, 0)
die = layout.layer(1002, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith(("sg13g2_", "RM_")) or name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    box = instance.bbox()
    top.shapes(macros if name.startswith("RM_") else cells).insert(box)
top.shapes(die).insert(top.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name
for source, fill, frame, dither in (("1002/0", 0xffffff, 0x000000, 1), ("1000/0", 0x4a7fbf, 0x4a7fbf, 0),
                                    ("1001/0", 0xd9a441, 0x7a5a10, 0)):
    layer = lay.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = dither
    view.insert_layer(view.end_layers(), layer)
view.max_hier_levels = 1
view.zoom_fit()

width = 800
box = top.dbbox()
view.save_image(image, width, int(width * box.height() / box.width()))
