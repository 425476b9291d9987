# ----------------------------------------------------------------------------
# layout_picture.py  picture of a GDS for the README
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/layout_picture.py -rd gds=TOP.gds
#   -rd out=PICTURE.png -rd width=PIXELS
#
# Draws the routing layers M2 to M7 of the whole hierarchy, each in its own
# colour. The SRAM and register-file cells have no layout in the kit, so
# they show as the dark rectangles between the partitions' wires.

import sys
import pya

for name in ("gds", "out", "width"):
    if name not in globals():
        sys.exit("layout_picture: missing setting " + name)

# Layer number of the kit's GDS, colour
LAYERS = [
    ("M2", 20, 0x2060ff),
    ("M3", 30, 0x20c040),
    ("M4", 40, 0xe0c020),
    ("M5", 50, 0xe04040),
    ("M6", 60, 0xc040e0),
    ("M7", 70, 0x40e0e0),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()
for name, number, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

cell = view.cellview(0).cell
if cell is None:
    sys.exit("layout_picture: %s has no top cell" % gds)
bbox = cell.dbbox()
view.zoom_box(bbox)
pixels = int(width)
height = int(pixels * bbox.height() / bbox.width())
view.save_image(out, pixels, height)
print("layout_picture: wrote %s, %d x %d pixels" % (out, pixels, height))
