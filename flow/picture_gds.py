import sys

import klayout.db as db
import klayout.lay as lay

# usage: picture_gds.py GDS PNG [WIDTH]: the routing layers of a streamed level, upper layers on top
gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# the supply straps of M5 and M6 are drawn as outlines, so the signal wires below them show
layers = [("M2", 20, "#9ecae1", 0), ("M3", 30, "#74c476", 0), ("M4", 40, "#fd8d3c", 0),
          ("M5", 50, "#6a51a3", 1), ("M6", 60, "#cb181d", 1)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_file, True)
view.clear_layers()
for name, number, color, hollow in layers:
    node = lay.LayerProperties()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = view.cellview(index).layout().top_cell().dbbox()
view.zoom_box(box)
view.save_image(png_file, width, int(width * box.height() / box.width()))
