# Picture of the assembled top

import os

import pya

gds_file = os.environ["PICTURE_GDS"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))

# Routing layers M1 to M7 by their GDS numbers; the supply mesh on M8 and M9,
# outlines and labels would hide the rest
shown = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
for node in view.each_layer():
    node.visible = (node.source_layer, node.source_datatype) in shown

# Draw every level of the hierarchy, so that the slices show their contents
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")
view.max_hier()
box = view.active_cellview().layout().top_cell().dbbox()
height = int(round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_file + ".partial.png", width, height)
os.replace(png_file + ".partial.png", png_file)
print(f"gds: wrote {png_file}, {width} x {height} px")
