# ----------------------------------------------------------------------------
# layout_picture.py  floorplan picture of a routed GDS
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/layout_picture.py -rd gds=LAYOUT.gds
#   -rd out=PICTURE.png -rd width=PIXELS -rd lefs="SRAM.lef ..."
#   [-rd cell=NAME] [-rd groups=REGEX]
#
# The supply mesh, fill and routing are left out, because they cover the
# whole die and hide the floorplan. The first bracket of groups names the
# group of an SRAM from its instance name.

import os
import re
import struct
import sys
import zlib
import pya

for name in ("gds", "out", "width", "lefs"):
    if name not in globals():
        sys.exit("layout_picture: missing setting " + name)

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

BACKGROUND   = "#0c0c10"
DIE_FILL     = 0x1a1a22
DIE_FRAME    = 0x8a8a96
BLOCK_FILL   = 0x16284a
BLOCK_FRAME  = 0x78aaff
GROUP_FILLS  = [0x143a5a, 0x3a2a5a]
GROUP_FRAME  = 0xe0e0f0
CELLS        = 0x3fbf5f
TOP_CELLS    = 0xffb020

# One fill and frame for each SRAM master, in the order of the LEF files
MACRO_COLOURS = [
    (0xd0452f, 0xffa090),
    (0x9b4fd0, 0xd8b0ff),
    (0x1fb8c8, 0xa0f0ff),
    (0xe0d040, 0xfff0a0),
]

# ----------------------------------------------------------------------------
# SRAM outlines
# ----------------------------------------------------------------------------

# The SRAMs have no layout in the kit, so their size comes from the LEF.

macro_size = {}
for path in lefs.split():
    text = open(path).read()
    for master, size_x, size_y in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        macro_size[master] = (float(size_x), float(size_y))
macro_order = list(macro_size)
if len(macro_order) > len(MACRO_COLOURS):
    sys.exit("layout_picture: more SRAM masters than colours")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds)
if "cell" in globals():
    drawn = layout.cell(cell)
    if drawn is None:
        sys.exit("layout_picture: %s has no cell %s" % (gds, cell))
else:
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit("layout_picture: %s has %d top cells" % (gds, len(top_cells)))
    drawn = top_cells[0]

group_pattern = re.compile(groups) if "groups" in globals() else None
boundary_layer = layout.find_layer(235, 0)
cell_boundary_layer = layout.find_layer(100, 0)
NOT_DRAWN = re.compile(r"^(VIA|FILLER|TAPCELL|DECAP)")


def outline(cell):
    if boundary_layer is not None and not cell.shapes(boundary_layer).is_empty():
        return cell.bbox_per_layer(boundary_layer)
    return cell.bbox()


def macro_box(cell):
    size_x, size_y = macro_size[cell.name]
    return pya.Box(0, 0, int(round(size_x / layout.dbu)), int(round(size_y / layout.dbu)))


def cell_box(cell):
    if cell_boundary_layer is None or cell.shapes(cell_boundary_layer).is_empty():
        return None
    return cell.bbox_per_layer(cell_boundary_layer)


# Each cell's content in its own coordinates, found once
class Content:
    def __init__(self):
        self.blocks = []
        self.macros = {master: pya.Region() for master in macro_order}
        self.own_cells = pya.Region()
        self.block_cells = pya.Region()
        self.groups = {}


cell_boxes = {}
contents = {}


def content_of(cell):
    if cell.cell_index() in contents:
        return contents[cell.cell_index()]
    content = Content()
    group_boxes = {}
    for instance in cell.each_inst():
        child = instance.cell
        for trans in instance.cell_inst.each_cplx_trans():
            if child.name in macro_size:
                box = macro_box(child).transformed(trans)
                content.macros[child.name].insert(box)
                match = group_pattern.search(instance.property(1) or "") if group_pattern else None
                if match:
                    group_boxes[match.group(1)] = group_boxes.get(match.group(1), pya.Box()) + box
            elif child.child_instances() > 0:
                inner = content_of(child)
                content.blocks.append(outline(child).transformed(trans))
                for master in macro_order:
                    content.macros[master].insert(inner.macros[master].transformed(trans))
                content.block_cells.insert(inner.own_cells.transformed(trans))
                content.block_cells.insert(inner.block_cells.transformed(trans))
                for name, box in inner.groups.items():
                    content.groups.setdefault(name, pya.Region()).insert(box.transformed(trans))
            elif not NOT_DRAWN.match(child.name):
                if child.cell_index() not in cell_boxes:
                    cell_boxes[child.cell_index()] = cell_box(child)
                box = cell_boxes[child.cell_index()]
                if box is not None:
                    content.own_cells.insert(box.transformed(trans))

    # A group spans its SRAMs' width and the whole height of its block.
    extent = outline(cell)
    for name, box in group_boxes.items():
        content.groups[name] = pya.Region(pya.Box(box.left, extent.bottom, box.right, extent.top))
    contents[cell.cell_index()] = content
    return content


content = content_of(drawn)
die = outline(drawn)

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(drawn.name)
layers = []


def add_layer(name, region, fill, frame, frame_width=1):
    number = len(layers) + 1
    index = picture.layer(number, 0, name)
    picture_top.shapes(index).insert(region)
    layers.append((name, number, fill, frame, frame_width))


blocks = pya.Region(content.blocks)
groups_region = pya.Region()
for region in content.groups.values():
    groups_region.insert(region)

# Fills
add_layer("die", pya.Region(die), DIE_FILL, DIE_FRAME)
add_layer("blocks", blocks, BLOCK_FILL, BLOCK_FILL)
by_position = sorted(content.groups, key=lambda name: content.groups[name].bbox().left)
for order, name in enumerate(by_position):
    add_layer("group " + name, content.groups[name], GROUP_FILLS[order % 2], GROUP_FILLS[order % 2])

# Standard cells, those of the drawn cell apart where it holds blocks
add_layer("block cells", content.block_cells, CELLS, CELLS)
own_colour = TOP_CELLS if content.blocks else CELLS
add_layer("own cells", content.own_cells, own_colour, own_colour)

# Frames and SRAMs
add_layer("group frames", groups_region, None, GROUP_FRAME, 2)
add_layer("block frames", blocks, None, BLOCK_FRAME, 2)
for order, master in enumerate(macro_order):
    fill, frame = MACRO_COLOURS[order]
    add_layer(master, content.macros[master], fill, frame)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

# Each layer is drawn over those before it, and pattern 1 is hollow.
for name, number, fill, frame, frame_width in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.name = name
    if fill is None:
        properties.dither_pattern = 1
        properties.fill_color = frame
    else:
        properties.dither_pattern = 0
        properties.fill_color = fill
    properties.frame_color = frame
    properties.width = frame_width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

# A margin keeps the outline's frame inside the picture.
view.max_hier()
box = die.to_dtype(layout.dbu)
box = box.enlarged(0.01 * box.width(), 0.01 * box.width())
view.zoom_box(box)
pixels = int(width)
height = int(round(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)

# Generator note
note = b"Comment\0Generated by flow/layout_picture.py from %s, cell %s" % (
    os.path.basename(gds).encode(), drawn.name.encode())
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(out, "rb") as picture_file:
    data = picture_file.read()
header_end = 8 + 25  # signature and IHDR chunk
with open(out, "wb") as picture_file:
    picture_file.write(data[:header_end] + chunk + data[header_end:])
print("layout_picture: wrote %s, %d x %d pixels" % (out, pixels, height))
