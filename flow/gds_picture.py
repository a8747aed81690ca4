import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())

# LAYERS
# Metal 1 to 5, each in its own colour, with the cell hierarchy expanded so that the tiles show their
# own contents. The power straps of M6 and above would cover everything.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
colours = {19: "#b0b0b0", 20: "#4a90d9", 30: "#d94a4a", 40: "#4aa86a", 50: "#d9b44a"}
for layer_info in layout.layer_infos():
    if layer_info.layer not in colours:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_info.layer}/{layer_info.datatype}@1"
    properties.fill_color = int(colours[layer_info.layer][1:], 16)
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
