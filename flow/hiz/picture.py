# Floorplan picture of the assembled top

import os
import re
import struct
import zlib

import pya

gds_file = os.environ["PICTURE_GDS"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "700"))

source = pya.Layout()
source.read(gds_file)
top = source.top_cell()
die = top.dbbox_per_layer(source.find_layer(235, 0))


def layer_of(number):
    index = source.find_layer(number, 0)
    if index is None:
        raise SystemExit(f"picture: {gds_file} has no layer {number}/0")
    return index


# Picture layout, one layer for each thing drawn
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell(top.name)
layers = {}
for number, name in enumerate(["cells", "mesh", "spine", "macros", "slices", "die", "pins", "text"], start=1):
    layers[name] = picture.layer(number, 0, name)


def add_box(layer, box):
    canvas.shapes(layers[layer]).insert(box.to_itype(picture.dbu))


def add_text(text, x, y, height, rotate=False):
    generator = pya.TextGenerator.default_generator()
    glyphs = generator.text(text, picture.dbu, height / generator.dheight())
    if rotate:
        glyphs.transform(pya.Trans(pya.Trans.R90))
    middle = glyphs.bbox().center()
    glyphs.move(int(round(x / picture.dbu - middle.x)), int(round(y / picture.dbu - middle.y)))
    canvas.shapes(layers["text"]).insert(glyphs)


# Die outline
add_box("die", die)

# The SRAMs have no layout of their own in the GDS, so take their outlines
# from the platform's LEF, found beside its KLayout layer properties
platform = os.environ.get("PLATFORM_DIR") or os.path.dirname(os.path.dirname(os.environ["PICTURE_LAYERS"]))
macro_sizes = {}
for name in ("fakeram_256x128", "fakeram_256x64"):
    with open(os.path.join(platform, "lef", name + ".lef")) as handle:
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", handle.read())
    macro_sizes[name] = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))

# Slices and the SRAMs inside them
slices = []
for instance in top.each_inst():
    if instance.cell.name != "hiz_slice":
        continue
    placement = instance.dcplx_trans
    outline = instance.cell.dbbox_per_layer(layer_of(235)).transformed(placement)
    slices.append(outline)
    add_box("slices", outline)
    orientation = "MY" if placement.is_mirror() else "R0"
    add_text(f"hiz_slice {orientation}", outline.center().x, outline.bottom + 14, 6.0)
    for macro in instance.cell.each_inst():
        if macro.cell.name not in macro_sizes:
            continue
        box = macro_sizes[macro.cell.name].transformed(placement * macro.dcplx_trans)
        add_box("macros", box)
        label = macro.cell.name.split("_")[-1]
        add_text(label, box.center().x, box.center().y, 4.5, rotate=True)
if len(slices) != 4:
    raise SystemExit(f"picture: expected four slices in {gds_file}, found {len(slices)}")

# Spine between the west and east slices
west = max(box.right for box in slices if box.center().x < die.center().x)
east = min(box.left for box in slices if box.center().x > die.center().x)
add_box("spine", pya.DBox(west, die.bottom, east, die.top))
add_text("spine", die.center().x, die.center().y, 6.0, rotate=True)

# Placed standard cells by their boundary, without fillers and taps
cells = top.begin_shapes_rec(layer_of(100))
cells.unselect_cells("FILLER*")
cells.unselect_cells("TAPCELL*")
area = pya.Region(cells)
area.transform(pya.ICplxTrans(source.dbu / picture.dbu))
# Close the gaps of less than 0.4 um between cells, which are below a pixel
canvas.shapes(layers["cells"]).insert(area.sized(200).sized(-200))

# Top supply mesh on M8 and M9
for number in (80, 90):
    for shape in top.shapes(layer_of(number)).each():
        add_box("mesh", shape.dbbox())

# Signal pins as ticks outside the die edge
tick = 5.0
pins = {"south": 0, "north": 0}
for number in (50, 70):
    for shape in top.shapes(source.find_layer(number, 251)).each():
        box = shape.dbbox()
        middle = box.center().x
        if box.top <= die.bottom + 1.0:
            pins["south"] += 1
            add_box("pins", pya.DBox(middle - 0.1, die.bottom - tick, middle + 0.1, die.bottom))
        elif box.bottom >= die.top - 1.0:
            pins["north"] += 1
            add_box("pins", pya.DBox(middle - 0.1, die.top, middle + 0.1, die.top + tick))
if 0 in pins.values():
    raise SystemExit(f"picture: {gds_file} lacks signal pins at one end of the spine: {pins}")
add_text("primitive, APB, clocks, resets", die.center().x, die.bottom - tick - 6.0, 5.0)
add_text("readout, scan", die.center().x, die.top + tick + 6.0, 5.0)

# Layer styles, the lowest first
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = [
    ("cells", 0xb8c8e0, 0xb8c8e0, 0, 0),
    ("spine", 0x808080, 0x808080, 1, 1),
    ("macros", 0xf0c070, 0x905000, 0, 2),
    ("mesh", 0x50a850, 0x50a850, 5, 0),
    ("slices", 0x2040a0, 0x2040a0, 1, 3),
    ("die", 0x000000, 0x000000, 1, 3),
    ("pins", 0xd02020, 0xd02020, 0, 1),
    ("text", 0x202020, 0x202020, 0, 0),
]
for name, fill, frame, pattern, line in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    node.transparent = name == "mesh"
    node.name = name
    view.insert_layer(view.end_layers(), node)

view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.max_hier()
margin = 16.0
frame = pya.DBox(die.left - 4.0, die.bottom - margin, die.right + 4.0, die.top + margin)
height = int(round(width * frame.height() / frame.width()))
view.resize(width, height)
view.zoom_box(frame)
view.save_image(png_file + ".partial.png", width, height)

# Say in the PNG what made it
with open(png_file + ".partial.png", "rb") as handle:
    image = handle.read()
text = b"Comment\0Generated by make picture from " + gds_file.encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
header_end = 8 + 25
if image[12:16] != b"IHDR":
    raise SystemExit(f"picture: {png_file} does not start with a PNG header")
with open(png_file + ".partial.png", "wb") as handle:
    handle.write(image[:header_end] + chunk + image[header_end:])
os.replace(png_file + ".partial.png", png_file)
print(f"picture: wrote {png_file}, {width} x {height} px")
