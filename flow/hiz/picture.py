# Picture of the assembled top

import os

import pya

gds_file = os.environ["PICTURE_GDS"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))

# Draw M3 to M5 by their GDS numbers, each in a colour of its own. The
# lower layers, the supply mesh and the labels would hide the floorplan.
shown = {(30, 0), (40, 0), (50, 0)}

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
colors = {(30, 0): 0xd04040, (40, 0): 0x4080e0, (50, 0): 0x40c060}
for node in view.each_layer():
    key = (node.source_layer, node.source_datatype)
    node.visible = key in shown
    if key in colors:
        node.fill_color = colors[key]
        node.frame_color = colors[key]
        node.dither_pattern = 1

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
